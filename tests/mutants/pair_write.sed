s/^\( *end else if (perform && \)!hold_write && cube_access) begin$/\1!1'b0 \&\& cube_access) begin/
