#!/usr/bin/env python3
# Copy of a final netlist in which one read-back input of CODE5 bit 0 (staging_codes[80],
# past the first 64 bits of its bus) is tied low, for the bad case of the patch finder.
# The finder must list read_data[0] as a register that differs from the changed netlist.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_patch import Netlist, fan_out, is_boundary

SOURCE = "u_regs.staging_codes\\[80\\]"
TARGET = "u_regs.read_data\\[0\\]"


def main():
    if len(sys.argv) != 3:
        print("usage: bad_patch.py NETLIST COPY")
        return 1
    netlist = Netlist(sys.argv[1])
    source = [name for name in netlist.cells if name.startswith(SOURCE + "$")]
    target = [name for name in netlist.cells if name.startswith(TARGET + "$")]
    if len(source) != 1 or len(target) != 1:
        print("bad_patch.py: %s or %s not found once in %s" % (SOURCE, TARGET, sys.argv[1]))
        return 1
    low = [net for net, (name, pin) in netlist.driver.items() if netlist.cells[name][0] == "sg13g2_tielo"]
    chosen = None
    for name, pin in netlist.loads.get(netlist.cells[source[0]][1]["Q"], []):
        master, pins = netlist.cells[name]
        if is_boundary(master):
            continue
        outputs = [n for p, n in pins.items() if Netlist.is_output(master, p)]
        registers = fan_out(netlist, outputs)[1]
        if registers == {target[0]}:
            chosen = (name, pin)
            break
    if chosen is None or not low:
        print("bad_patch.py: no load of %s that reaches %s alone" % (SOURCE, TARGET))
        return 1

    # the load's pin onto a tie-low net, in the instance's own text
    text = open(sys.argv[1]).read()
    escaped = "\\" + chosen[0].replace("\\[", "[").replace("\\]", "]") + " " if "\\" in chosen[0] else chosen[0]
    start = text.index(" " + escaped + " (") if not escaped.startswith("\\") else text.index(escaped)
    end = text.index(");", start)
    instance = text[start:end]
    tie = low[0]
    changed, count = re.subn(r"\.%s\(\s*(\\\S+ |[^()]*?)\s*\)" % chosen[1], ".%s(%s)" % (chosen[1], tie), instance)
    if count != 1:
        print("bad_patch.py: pin %s of %s not found" % (chosen[1], chosen[0]))
        return 1
    open(sys.argv[2], "w").write(text[:start] + changed + text[end:])
    print("bad_patch.py: %s/%s tied to %s" % (chosen[0], chosen[1], tie))
    return 0


if __name__ == "__main__":
    sys.exit(main())
