s/^\( *\)state <= HOLD;$/\1state <= state_t'(3'd7);/
