s/^\( *assign pair_hit *= entry_q && \)pair_valid && pair_entry == entry;$/\1!pair_valid \&\& pair_entry == entry;/
