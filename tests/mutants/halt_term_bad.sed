s/^\( *assign sweep_start = state == \)TAIL1 ||/\1LEAD0 ||/
