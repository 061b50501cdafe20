#!/usr/bin/env python3
# Writes a broken copy of one hand-off view, for the bad cases of the hand-off checks.
# The .expect file of each kind lists the lines that its check must print on the copy.
#   lef: clk_core moved by one track, reg_ack an input, rpt_first on Metal2, smp_valid
#        left out, and the block 0.48 um wider (bad_lef.expect)
#   liberty: rpt_valid's late clock-to-output 20 ps slow, reg_req's hold 20 ps short, and
#        smp_valid's setup arc left out (bad_liberty.expect)
#   sdc: rpt_valid's output delays left out, and a port and a cell that the netlist
#        lacks (bad_sdc.expect)

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_groups import group_end, groups


class Missing(Exception):
    pass


def replace_once(text, pattern, change, flags=re.S | re.M):
    found = list(re.finditer(pattern, text, flags))
    if len(found) != 1:
        raise Missing("'%s' matches %d times, expected once" % (pattern, len(found)))
    match = found[0]
    return text[:match.start()] + change(match) + text[match.end():]


def shift_values(block, amount):
    def shift(match):
        return "%.5f" % (float(match.group(0)) + amount)
    return re.sub(r"-?\d+\.\d+(?:e-?\d+)?", shift, block)


def break_lef(text):
    def move(match):
        rect = match.group(0).split()
        y0, y1 = float(rect[2]) + 0.42, float(rect[4]) + 0.42
        return "RECT  %s %.3f %s %.3f" % (rect[1], y0, rect[3], y1)
    text = replace_once(text, r"(?<=PIN clk_core\n).*?(?=END clk_core)",
                        lambda match: re.sub(r"RECT\s+\S+ \S+ \S+ \S+", move, match.group(0), count=1))
    text = replace_once(text, r"(?<=PIN reg_ack\n)\s*DIRECTION OUTPUT ;",
                        lambda match: match.group(0).replace("OUTPUT", "INPUT"))
    text = replace_once(text, r"(?<=PIN rpt_first\n).*?(?=END rpt_first)",
                        lambda match: re.sub(r"(PORT\s*\n\s*LAYER )Metal3", r"\1Metal2", match.group(0)))
    text = replace_once(text, r"^\s*PIN smp_valid\n.*?END smp_valid\n", lambda match: "")
    return replace_once(text, r"SIZE ([\d.]+) BY",
                        lambda match: "SIZE %.2f BY" % (float(match.group(1)) + 0.48))


def pin_group(text, pin):
    start = text.find('pin("%s") {' % pin)
    if start < 0:
        raise Missing("no pin %s" % pin)
    end = group_end(text, start)
    if end is None:
        raise Missing("pin %s is not closed" % pin)
    return start, end


def timing_groups(block):
    return groups(block, "timing() {")


def edit_pin(text, pin, edit):
    start, end = pin_group(text, pin)
    return text[:start] + edit(text[start:end]) + text[end:]


def break_liberty(text):
    def slower(block):
        late = [group for group in timing_groups(block)
                if "rising_edge" in block[group[0]:group[1]] and "sdf_cond" not in block[group[0]:group[1]]]
        if len(late) != 1:
            raise Missing("rpt_valid has %d late clock-to-output groups" % len(late))
        start, end = late[0]
        return block[:start] + shift_values(block[start:end], 0.020) + block[end:]

    def shorter(block):
        hold = [group for group in timing_groups(block) if "hold_rising" in block[group[0]:group[1]]]
        if len(hold) != 1:
            raise Missing("reg_req has %d hold groups" % len(hold))
        start, end = hold[0]
        return block[:start] + shift_values(block[start:end], -0.020) + block[end:]

    def without_setup(block):
        setup = [group for group in timing_groups(block) if "setup_rising" in block[group[0]:group[1]]]
        if len(setup) != 1:
            raise Missing("smp_valid has %d setup groups" % len(setup))
        start, end = setup[0]
        return block[:start] + block[end:]

    text = edit_pin(text, "rpt_valid", slower)
    text = edit_pin(text, "reg_req", shorter)
    return edit_pin(text, "smp_valid", without_setup)


def break_sdc(text):
    kept = [line for line in text.split("\n")
            if not re.match(r"^set_output_delay .*\[get_ports \{rpt_valid\}\]$", line)]
    if len(kept) != len(text.split("\n")) - 2:
        raise Missing("rpt_valid has no -min and -max output delay")
    text = "\n".join(kept)
    return text + "set_load -pin_load 0.0100 [get_ports {rpt_spare}]\n" \
        "set_false_path -hold -from [get_cells {u_front.no_such_register}]\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "liberty", "sdc"):
        print("usage: bad_views.py lef|liberty|sdc VIEW COPY")
        return 2
    kind, source, copy = sys.argv[1:]
    edit = {"lef": break_lef, "liberty": break_liberty, "sdc": break_sdc}[kind]
    try:
        text = edit(open(source).read())
    except Missing as error:
        print("bad_views.py %s: %s: %s" % (kind, source, error))
        return 1
    with open(copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
