/^ *case (state)$/i\
            if (summary_moved) begin\
                last_pens <= pens;\
            end
/^ *last_pens <= pens;$/d
