s/^\( *end else if (!started && amplitude_state == \)AMPLITUDE_READY) begin$/\1AMPLITUDE_MULTIPLY) begin/
