s/^\( *16'h0005: register_data = \)32'd3;$/\132'd2;/
