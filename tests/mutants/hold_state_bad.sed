s/^\( *\)LEAD0: state <= LEAD1;$/\1LEAD0: state <= state_t'(3'd3);/
