s/^\( *assign copy *= \)copy_start && pending;/\1pending;/
