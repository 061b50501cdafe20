/^ *accumulator_q *<= '0;$/d
