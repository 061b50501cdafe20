s/^\( *\)sum_sweep <= tag_sweep\[2\];$/\1sum_sweep <= tag_sweep[2] + 8'd1;/
