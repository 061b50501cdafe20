/^ *read_q *<= 1'b0;$/d
/^ *read_q *<= read;$/d
/^    \/\/ pin registers$/i\
    always_ff @(posedge clk) begin\
        read_q <= read;\
    end\

