/^ *hold_data *<= reg_wdata;$/d
/^ *if (idle && reg_req\( && rst_n\)\?) begin$/i\
        hold_data <= reg_wdata;
