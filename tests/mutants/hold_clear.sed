/^ *end else if (state == HOLD) begin$/,/^ *end else if (issue) begin$/s/halted\( *\)<= 1'b0;/halted\1<= 1'b1;/
