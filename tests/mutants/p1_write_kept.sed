/^ *end else if (request && acknowledge_seen) begin$/{n;s/^\( *request <= \)1'b0;$/\1hold_write;/}
