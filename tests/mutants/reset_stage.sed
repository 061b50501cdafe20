/^ *stage *<= 1'b0;$/d
/^ *stage *<= 1'b1;$/d
/^    \/\/ test mode hands the raw reset to every flop$/i\
    always_ff @(posedge clk) begin\
        stage <= 1'b1;\
    end\

