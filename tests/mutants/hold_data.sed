/^ *hold_data *<= reg_wdata;$/d
/^ *if (idle && reg_req) begin$/i\
        hold_data <= reg_wdata;
