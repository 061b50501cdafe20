/^ *case (state)$/i\
            if (window_end) begin\
                last_pens <= pens + 3'd1;\
            end
