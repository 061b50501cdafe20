s/^\( *16'h0005: register_data = \)32'd2;$/\132'd1;/
