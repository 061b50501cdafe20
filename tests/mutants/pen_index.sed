/^ *if (state == PEAK && peak_done && reported) begin$/s/state == PEAK/{state[2:1], 1'b0} == PEAK/
