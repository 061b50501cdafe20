s/^\( *\)if (pending_q) begin$/\1if (read_q) begin/
