s/^\( *assign rst_out_n = test_mode ? \)rst_in_n : released;$/\1!rst_in_n : released;/
