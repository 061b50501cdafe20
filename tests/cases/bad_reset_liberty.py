#!/usr/bin/env python3
# Writes a copy of a standard-cell Liberty in which the synchronizer flop's reset pin has
# no recovery or removal arc, for the bad case of the reset windows. bad_reset_windows.expect
# lists the lines that the windows must fail with on it.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_groups import group, groups

CELL = "sg13g2_sdfrbpq_1"
PIN = "RESET_B"
DROPPED = ("recovery_rising", "removal_rising")


def main():
    if len(sys.argv) != 3:
        print("usage: bad_reset_liberty.py LIBERTY COPY")
        return 2
    text = open(sys.argv[1]).read()
    cell = group(text, "cell (%s)" % CELL)
    pin = cell and group(text, "pin (%s)" % PIN, *cell)
    if not pin:
        print("bad_reset_liberty.py: %s has no cell %s with a pin %s" % (sys.argv[1], CELL, PIN))
        return 1

    arcs = groups(text, "timing ()", pin[0], pin[1])
    dropped = [arc for arc in arcs if any(kind in text[arc[0]:arc[1]] for kind in DROPPED)]
    if len(dropped) != len(DROPPED):
        print("bad_reset_liberty.py: %s %s has %d of the %d arcs to drop" % (CELL, PIN, len(dropped), len(DROPPED)))
        return 1
    # last first, so that the earlier offsets stay valid
    for begin, end in reversed(dropped):
        text = text[:begin] + text[end:]

    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
