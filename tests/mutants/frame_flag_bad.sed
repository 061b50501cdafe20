s/^\( *\)read_data <= macro_data;$/\1read_data <= macro_data ^ 64'd1;/
