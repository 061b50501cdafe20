/^ *pair_data *<= 32'd0;$/d
