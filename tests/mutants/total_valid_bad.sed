/^ *total_valid *<= 1'b0;$/d
/^ *total_valid *<= group_valid;$/d
/^    \/\/ lanes of this chip and of the next one/i\
    always_ff @(posedge clk) begin\
        total_valid <= product_valid;\
    end\

