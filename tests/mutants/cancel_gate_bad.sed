s/^\( *\)\.GATE (enable),$/\1.GATE (1'b0),/
