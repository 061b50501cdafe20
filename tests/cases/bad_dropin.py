#!/usr/bin/env python3
# Writes a broken copy of a layout's hand-off LEF and final DEF, for the bad case of
# check_dropin.py. bad_dropin.expect lists the lines that the check must print on it.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bad_views import Missing, replace_once

MOVED_PIN = "smp_valid"
TURNED_MACRO = r"u_fb.bank\[0\].u_mem.u_macro"
SUPPLY_PIN = "VDD"
SHIFT = 0.48
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}


def decimal(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def break_lef(text, site):
    # the signal pin moves up by one site width along its edge
    def move(match):
        rect = match.group(0).split()
        return "RECT  %s %s %s %s" % (rect[1], decimal(float(rect[2]) + SHIFT),
                                      rect[3], decimal(float(rect[4]) + SHIFT))
    text = replace_once(text, r"(?<=PIN %s\n).*?(?=END %s\n)" % (MOVED_PIN, MOVED_PIN),
                        lambda match: re.sub(r"RECT\s+\S+ \S+ \S+ \S+", move, match.group(0), count=1))

    # the first TopMetal1 shape of the supply pin is left out
    text = replace_once(text, r"(?<=PIN %s\n).*?(?=END %s\n)" % (SUPPLY_PIN, SUPPLY_PIN),
                        lambda match: re.sub(r"(LAYER TopMetal1 ;\n)\s*RECT [^;]*;\n", r"\1",
                                             match.group(0), count=1))

    return replace_once(text, r"SIZE ([\d.]+) BY",
                        lambda match: "SIZE %s BY" % decimal(float(match.group(1)) + site))


def break_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not (units and step):
        raise Missing("no UNITS DISTANCE MICRONS or ROW with a STEP")
    units, site = int(units.group(1)), int(step.group(1))

    text = replace_once(text, r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \) ;)",
                        lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) + site, match.group(3)))

    def move(match):
        return "%s%d )" % (match.group(1), int(match.group(2)) + round(SHIFT * units))
    text = replace_once(text, r"^    - %s \+.*?;" % MOVED_PIN,
                        lambda match: re.sub(r"(\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+) \)", move, match.group(0)))

    def turn(match):
        return match.group(1) + MIRRORED[match.group(2)] + " ;"
    text = replace_once(text, r"^(    - %s \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\w+) ;" % re.escape(TURNED_MACRO),
                        turn)
    return text, site / units


def main():
    if len(sys.argv) != 5:
        print("usage: bad_dropin.py LEF DEF LEF_COPY DEF_COPY")
        return 2
    lef, layout, lef_copy, layout_copy = sys.argv[1:]
    try:
        layout_text, site = break_def(open(layout).read())
        lef_text = break_lef(open(lef).read(), site)
    except Missing as error:
        print("bad_dropin.py: %s" % error)
        return 1
    with open(lef_copy, "w") as handle:
        handle.write(lef_text)
    with open(layout_copy, "w") as handle:
        handle.write(layout_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
