s/^\( *\)if (tag_chip\[2\] == 4'd0) begin$/\1if (1'b1) begin/
