/^ *if (state == PEAK && peak_done && reported) begin$/s/peak_done/!peak_done/
