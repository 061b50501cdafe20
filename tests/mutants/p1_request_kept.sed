/^ *end else if (request && acknowledge_seen) begin$/{n;/^ *request <= 1'b0;$/d}
