/^ *end else if (state == IDLE) begin$/,/^ *end else if (state == HOLD) begin$/s/halted\( *\)<= 1'b0;/halted\1<= 1'b1;/
