/^ *accumulator_i *<= '0;$/d
