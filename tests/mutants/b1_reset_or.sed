s/^\( *if (idle && \)reg_req && rst_n) begin$/\1(reg_req || !rst_n)) begin/
