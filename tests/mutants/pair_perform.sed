s/^\( *end else if (\)perform && !hold_write && cube_access) begin$/\1!perform \&\& !hold_write \&\& cube_access) begin/
