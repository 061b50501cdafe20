/^ *IDLE: begin$/a\
                    pass[1] <= !pass[1];
