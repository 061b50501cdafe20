/^ *IDLE: begin$/,/^ *end$/{
/sweep <= 8'd0;/a\
                    end else begin\
                        sweep[6] <= 1'b0;
}
