/^ *end else if (perform && !hold_write && cube_access && !cube_valid) begin$/,/^ *end$/{
/^ *pair_entry <= entry;$/d
}
