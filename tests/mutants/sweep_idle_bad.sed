/^ *IDLE: begin$/,/^ *end$/{
/sweep <= 8'd0;/a\
                    end else begin\
                        sweep[0] <= 1'b1;
}
