s/^\( *end else if (\)bin\[5\]) begin$/\11'b1) begin/
