s/^\( *pair_valid <= !cube_valid && \)!entry_q;$/\1entry_q;/
