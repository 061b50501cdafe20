s/^\( *end else if (\)!started && amplitude_state == AMPLITUDE_READY) begin$/\1!1'b0 \&\& amplitude_state == AMPLITUDE_READY) begin/
