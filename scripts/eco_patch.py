#!/usr/bin/env python3
"""Patch logic for a metal-only change, from a base netlist and the netlist of the changed RTL.

Every register of the base netlist is compared with the same register of the changed netlist
by bit-parallel simulation, over the same values at the registers, memory outputs and input
ports. For the registers whose next state differs, a net of the base is sought whose new
function, set from the nets of the base, gives them the changed next state. The new function
is built from the spare cells' gate types alone, and the loads that move to it are listed.
The whole base netlist with the patch applied is simulated again against the changed netlist.
Simulation finds the patch; the equivalence proof of the changed netlist is what judges it.
"""

import argparse
import random
import re
import sys

sys.setrecursionlimit(200000)

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = ("sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_dfrbp")
CLOCK_GATE = "sg13g2_slgcp"
BLOCK = 4096
BLOCKS = 4
WIDTH = BLOCK * BLOCKS
CHUNK = BLOCK // 8
MASK = (1 << WIDTH) - 1

# Gate types of the spare clusters with the function and the pins that each offers.
SPARE_GATES = {
    "nand2_1": ("A", "B"),
    "nor2_1": ("A", "B"),
    "xor2_1": ("A", "B"),
    "inv_2": ("A",),
}


def fail(message):
    print(f"eco patch: FAIL {message}")
    sys.exit(1)


def odb_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# liberty functions
def read_functions(path):
    text = open(path).read()
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)
    functions = {}
    for index in range(1, len(parts), 2):
        found = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                           r'[^{}]*?function\s*:\s*"([^"]*)"', parts[index + 1], re.S)
        if found:
            pin, function = found[0]
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[parts[index]] = (pin, expression)
    return functions


# netlists
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.ports = set()
        for match in re.finditer(r'\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]*);', text):
            names = [name.strip() for name in match.group(3).split(",")]
            for name in names:
                if match.group(2):
                    high, low = map(int, match.group(2)[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports.add((match.group(1), f"{name}[{bit}]"))
                else:
                    self.ports.add((match.group(1), name))
        self.aliases = {}
        for left, right in re.findall(r'\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text):
            self.aliases[odb_name(left)] = odb_name(right)
        for master, name, body in re.findall(r'\n\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
            pins = {}
            for pin, value in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()]*?)\s*\)', body):
                value = value.strip()
                if value.startswith("{"):
                    tokens = re.findall(r'\\\S+ |[^,\s{}]+', value)
                    for offset, token in enumerate(tokens):
                        pins[f"{pin}[{len(tokens) - 1 - offset}]"] = odb_name(token)
                elif value:
                    pins[pin] = odb_name(value)
            self.cells[odb_name(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_IHPSG13"):
            return "DOUT" in pin
        return pin in OUTPUT_PINS

    def rename(self, old, new):
        master, pins = self.cells.pop(old)
        self.cells[new] = (master, pins)
        for net, (name, pin) in list(self.driver.items()):
            if name == old:
                self.driver[net] = (new, pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(new if name == old else name, pin) for name, pin in loads]

    def flops(self):
        return {name: pins for name, (master, pins) in self.cells.items()
                if master.startswith(SEQUENTIAL) and "D" in pins}


class Simulator:
    """Bit-parallel values of every net, keyed so that both netlists draw the same values."""

    def __init__(self, netlist, functions, seed, constants):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.constants = constants
        self.values = {}
        self.forced = {}
        self.bus_words = {}
        self.drawn = {}

    def draw_bus(self, bus, bit):
        """One bit of a bus drawn as a word: wide values in some chunks, small ones in others,
        so that decodes of addresses and counts see their values. A wider bus is drawn as
        words of 64 bits, each in the same way."""
        slice_index, bit = divmod(bit, 64)
        if slice_index:
            bus = f"{bus}:{slice_index}"
        if bus not in self.bus_words:
            words = []
            for block in range(BLOCKS):
                generator = random.Random(f"{self.seed}:bus:{bus}" + (f":{block}" if block else ""))
                # each bus takes the modes in an order of its own, so that a small address
                # meets wide data
                limits = [None, None, 8, 64, 256, 4096, -64, -8]
                generator.shuffle(limits)
                for limit in limits:
                    if limit is None:
                        values = [generator.getrandbits(64) for _ in range(CHUNK)]
                    elif limit > 0:
                        values = [generator.randrange(limit) for _ in range(CHUNK)]
                    else:
                        values = [(1 << 64) - 1 - generator.randrange(-limit) for _ in range(CHUNK)]
                    words.append(values)
            self.bus_words[bus] = words
        value = 0
        for chunk, values in enumerate(self.bus_words[bus]):
            word = 0
            for index, number in enumerate(values):
                word |= ((number >> bit) & 1) << index
            value |= word << (chunk * CHUNK)
        return value

    def draw(self, key):
        match = re.match(r'^(\w+:.*?)\\?\[(\d+)\\?\](\$.*)?$', key)
        if match:
            return self.draw_bus(match.group(1), int(match.group(2)))
        value = 0
        for block in range(BLOCKS):
            generator = random.Random(f"{self.seed}:{key}" + (f":{block}" if block else ""))
            # chunks biased towards 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 and 63/64, so that
            # wide decodes see both values
            for chunk, (ones, invert) in enumerate(((1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1))):
                word = (1 << CHUNK) - 1
                for _ in range(ones):
                    word &= generator.getrandbits(CHUNK)
                if invert:
                    word ^= (1 << CHUNK) - 1
                value |= word << ((block * 8 + chunk) * CHUNK)
        return value

    def boundary(self, net):
        if net not in self.drawn:
            value = self.draw_boundary(net)
            # a register bit that no draw sets would hide every cone behind it
            if value in (0, MASK) and net not in self.constants:
                fail(f"the draw holds {net} at {value & 1} in every value")
            self.drawn[net] = value
        return self.drawn[net]

    def draw_boundary(self, net):
        netlist = self.netlist
        if net in self.constants:
            return self.constants[net]
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if master.startswith(SEQUENTIAL):
                return self.draw(f"flop:{name}")
            return self.draw(f"macro:{name}:{pin}")
        return self.draw(f"port:{net}")

    def value(self, net):
        if net in self.forced:
            return self.forced[net]
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if net in netlist.aliases:
            result = self.value(netlist.aliases[net])
        elif net not in netlist.driver:
            result = self.boundary(net)
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if master.startswith(SEQUENTIAL) or master.startswith("RM_IHPSG13") or master.startswith(CLOCK_GATE):
                result = self.boundary(net)
            elif master.startswith("sg13g2_tiehi"):
                result = MASK
            elif master.startswith("sg13g2_tielo"):
                result = 0
            else:
                if master not in self.functions:
                    fail(f"no function for {master} ({name})")
                output, expression = self.functions[master]
                scope = {}
                for input_pin in re.findall(r'[A-Za-z_]\w*', expression):
                    if input_pin not in scope:
                        if input_pin not in pins:
                            fail(f"{name} ({master}) has no net on {input_pin}")
                        scope[input_pin] = self.value(pins[input_pin])
                result = eval(expression, {}, scope) & MASK
        self.values[net] = result
        return result

    def clock_enable(self, net, depth=0):
        """Product of the clock gates' enables on the way from a register to its clock port."""
        netlist = self.netlist
        enable = MASK
        while net in netlist.driver and depth < 200:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if master.startswith(CLOCK_GATE):
                enable &= self.value(pins["GATE"]) | self.value(pins["SCE"])
                net = pins["CLK"]
            elif "A" in pins and len([p for p in pins if p not in OUTPUT_PINS]) == 1:
                net = pins["A"]
            else:
                fail(f"clock net {net} is driven by {name} ({master}), which is neither a buffer nor a clock gate")
            depth += 1
        return enable

    def next_state(self, flop):
        master, pins = self.netlist.cells[flop]
        data = self.value(pins["D"])
        if "SCE" in pins:
            scan = self.value(pins["SCE"])
            data = (data & ~scan | self.value(pins["SCD"]) & scan) & MASK
        enable = self.clock_enable(pins["CLK"]) if "CLK" in pins else MASK
        state = self.value(pins["Q"]) if "Q" in pins else 0
        return (data & enable | state & ~enable) & MASK

    def reset(self, flop):
        pins = self.netlist.cells[flop][1]
        return self.value(pins["RESET_B"]) if "RESET_B" in pins else MASK

    def clear(self):
        self.values = {}


def fan_in(netlist, nets, stop):
    """Nets of the combinational cones behind nets, through cells that are not registers."""
    seen = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.aliases:
            work.append(netlist.aliases[net])
            continue
        if net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if stop(master):
            continue
        for input_pin, input_net in pins.items():
            if not Netlist.is_output(master, input_pin):
                work.append(input_net)
    return seen


def is_boundary(master):
    return master.startswith(SEQUENTIAL) or master.startswith("RM_IHPSG13") or master.startswith(CLOCK_GATE) \
        or master.startswith("sg13g2_tie")


def flop_inputs(netlist, flop):
    pins = netlist.cells[flop][1]
    nets = [pins["D"]]
    for pin in ("SCE", "SCD"):
        if pin in pins:
            nets.append(pins[pin])
    net = pins.get("CLK")
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        master, gate_pins = netlist.cells[name]
        if master.startswith(CLOCK_GATE):
            nets += [gate_pins["GATE"], gate_pins["SCE"]]
            net = gate_pins["CLK"]
        elif "A" in gate_pins:
            net = gate_pins["A"]
        else:
            break
    return nets


def fan_out(netlist, nets, output_ports=()):
    """Nets that nets reach through logic, and the registers, memories and clock gates that
    they reach, with "port" for an output port."""
    seen = set()
    sinks = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in output_ports:
            sinks.add("port")
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if is_boundary(master):
                sinks.add(name)
                continue
            for output_pin, output_net in pins.items():
                if Netlist.is_output(master, output_pin):
                    work.append(output_net)
    return seen, sinks


def read_places(path):
    places = {}
    if not path:
        return places
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base netlist (the released final netlist)")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", help="base layout, for the nearest of equal nets")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch", required=True, help="patch file for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-gates", type=int, default=40)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--draws", type=int, default=4, help="further draws that judge each candidate")
    parser.add_argument("--tries", type=int, default=400, help="realizations judged at each point")
    parser.add_argument("--watch", help="print the realizations tried at the point of this net")
    parser.add_argument("--list-only", action="store_true", help="stop after listing the registers that differ")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base)
    changed = Netlist(arguments.changed)
    places = read_places(arguments.def_file)
    print(f"eco patch: base {len(base.cells)} cells, changed {len(changed.cells)} cells")

    # the functional mode: scan enable low
    def constants_of(netlist):
        return {net: 0 for direction, net in netlist.ports if direction == "input" and net == "scan_en"}

    base_sim = Simulator(base, functions, arguments.seed, constants_of(base))
    changed_sim = Simulator(changed, functions, arguments.seed, constants_of(changed))

    # A register whose kind of flop changes, such as one that loses its reset, keeps the stem
    # of its name, so it takes the base's name and draws the same values.
    base_flops = base.flops()
    stems = {}
    for name in base_flops:
        stems.setdefault(name.split("$")[0], []).append(name)
    for name in sorted(set(changed.flops()) - set(base_flops)):
        matches = stems.get(name.split("$")[0], [])
        if len(matches) == 1 and matches[0] not in changed.cells:
            print(f"eco patch: {name} of the changed netlist is {matches[0]} of the base")
            changed.rename(name, matches[0])
    changed_flops = changed.flops()
    missing = sorted(set(changed_flops) - set(base_flops))
    if missing:
        fail(f"{len(missing)} registers of the changed netlist are not in the base, such as {missing[0]}")

    # Further draws judge each candidate, so that a divisor that agrees with the need only on
    # the first draw's few cases of a rare condition is not taken. They also look for
    # registers that differ, since a read-back of one register at one address is reached
    # by only a few values of a draw.
    judges = [(Simulator(base, functions, arguments.seed + 500 + draw, constants_of(base)),
               Simulator(changed, functions, arguments.seed + 500 + draw, constants_of(changed)))
              for draw in range(arguments.draws)]

    # A register that the change takes out of its reset has its reset pin moved to a tie-high
    # net of the base. Any other change of a reset is beyond a patch of the data.
    differing = []
    targets = {}
    released = set()
    for draw_base, draw_changed in [(base_sim, changed_sim)] + judges:
        for flop in sorted(changed_flops):
            if flop in targets:
                continue
            if draw_base.reset(flop) != draw_changed.reset(flop):
                if draw_changed.reset(flop) != MASK or "RESET_B" not in base.cells[flop][1]:
                    fail(f"the reset of {flop} differs, which no patch of its data can mend")
                released.add(flop)
            if draw_base.next_state(flop) != draw_changed.next_state(flop):
                differing.append(flop)
                targets[flop] = changed_sim.next_state(flop)
    differing.sort()
    released = sorted(released)
    print(f"eco patch: {len(differing)} of {len(changed_flops)} registers differ")
    for flop in differing:
        print(f"eco patch: differs {flop}")
    print(f"eco patch: {len(released)} registers lose their reset")
    for flop in released:
        print(f"eco patch: reset released {flop}")
    if not differing and not released:
        fail("no register differs")
    if arguments.list_only:
        return

    # signatures of the base nets, for the nets that already exist
    base_nets = set(base.driver) | set(base.loads)
    signature_nets = {}
    for net in base_nets:
        if net in base.driver and base.cells[base.driver[net][0]][0].startswith(CLOCK_GATE):
            continue
        value = base_sim.value(net)
        signature_nets.setdefault(value, []).append(net)

    cone_of = {flop: fan_in(base, flop_inputs(base, flop), is_boundary) for flop in differing}

    # reset nets of the registers, since a change can qualify a load with its domain's reset
    reset_nets = sorted({pins["RESET_B"] for master, pins in base.cells.values()
                         if master.startswith(SEQUENTIAL) and "RESET_B" in pins})
    changed_cone_of = {flop: fan_in(changed, flop_inputs(changed, flop), is_boundary) for flop in differing}

    def place_of(inst):
        if inst in places:
            return places[inst]
        return None

    def net_place(net):
        if net in base.driver:
            return place_of(base.driver[net][0])
        return None

    def distance(a, b):
        if a is None or b is None:
            return 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # forced values go to a simulator of their own on the same draw, so that the base's own
    # values stay computed
    forcing_sim = Simulator(base, functions, arguments.seed, constants_of(base))
    forcing_sim.drawn = base_sim.drawn
    forcing_sim.bus_words = base_sim.bus_words

    def resimulate(flops, forced):
        forcing_sim.clear()
        forcing_sim.forced = forced
        result = {flop: forcing_sim.next_state(flop) for flop in flops}
        forcing_sim.forced = {}
        forcing_sim.clear()
        return result

    # candidate groups: a function s of the base and every net of a cone with s or its complement
    def group_members(signature, cone):
        members = []
        for net in cone:
            if net in base.driver and not is_boundary(base.cells[base.driver[net][0]][0]):
                value = base_sim.value(net)
                if value == signature:
                    members.append((net, 0))
                elif value == signature ^ MASK:
                    members.append((net, 1))
        return members

    def requirement(signature, flops):
        """Values that the group must take for flops to reach their changed next state."""
        union = set().union(*(cone_of[flop] for flop in flops))
        members = group_members(signature, union)
        zero = {net: (MASK if polarity else 0) for net, polarity in members}
        one = {net: (0 if polarity else MASK) for net, polarity in members}
        with_zero = resimulate(flops, zero)
        with_one = resimulate(flops, one)
        need_one = 0
        need_zero = 0
        for flop in flops:
            good_zero = ~(with_zero[flop] ^ targets[flop]) & MASK
            good_one = ~(with_one[flop] ^ targets[flop]) & MASK
            if (good_zero | good_one) != MASK:
                return None
            need_zero |= good_zero & ~good_one
            need_one |= good_one & ~good_zero
        if need_zero & need_one:
            return None
        return members, need_one, need_zero | need_one

    # every function in a differing cone of the base, largest coverage first
    signatures = {}
    for flop in differing:
        for net in cone_of[flop]:
            if net in base.driver and not is_boundary(base.cells[base.driver[net][0]][0]):
                value = base_sim.value(net)
                key = min(value, value ^ MASK)
                signatures.setdefault(key, set()).add(flop)

    # divisors: nets of the base, and the nets of the base equal to a net of a changed cone
    all_cones = sorted(set().union(*cone_of.values()))
    all_changed_cones = sorted(set().union(*changed_cone_of.values()))

    def divisors_for(flops, members):
        union = set().union(*(cone_of[flop] for flop in flops))
        member_nets = {net for net, _ in members}
        roots = {net for net in member_nets
                 if not any(pin_net in member_nets for pin, pin_net in base.cells[base.driver[net][0]][1].items()
                            if not Netlist.is_output(base.cells[base.driver[net][0]][0], pin))}
        excluded = fan_out(base, member_nets)[0] - roots
        # A constant comes only from a tie cell, so that the scan enable, which is low in this
        # mode, is never taken for a logic 0. An input port's own net is left to its buffer,
        # whose output carries the same value.
        def usable(net):
            if net in excluded or net not in base_nets or net not in base.driver:
                return False
            if base_sim.value(net) in (0, MASK):
                return net in base.driver and base.cells[base.driver[net][0]][0].startswith("sg13g2_tie")
            return True

        # the divisors come from the cones of every differing register, since the logic that
        # one register needs can stand in another's cone
        pool = {}
        related = set()
        for net in all_cones + reset_nets:
            if usable(net):
                pool.setdefault(base_sim.value(net), []).append(net)
        for net in all_changed_cones:
            value = changed_sim.value(net)
            for candidate in signature_nets.get(value, []):
                if usable(candidate):
                    pool.setdefault(value, []).append(candidate)
                    related.add(value)
        return pool, roots, related

    # A realization is a tree: ("net", v) is a net of value v, ("inv", v) its complement,
    # ("gate", operation, inverted, left, right) a gate of two realizations.
    OPERATIONS = (("and", lambda a, b: a & b), ("or", lambda a, b: a | b), ("xor", lambda a, b: a ^ b))

    def one_gate(need, care, values, first, related):
        """Gates of two pool values equal to need on care, those with an input in first first,
        and of the second inputs those that the changed netlist also has first.
        An and2 can only take inputs that are 1 wherever the need is, and an or2 inputs
        that are 0 wherever it is 0, so each input is filtered before the pairs are tried."""
        # a gate with a constant input is a net or an inverter, which the search tries as such
        values = [value for value in values if value not in (0, MASK)]
        order = [value for value in values if value in first] + [value for value in values if value not in first]
        position = {value: index for index, value in enumerate(values)}
        covers = {}
        for inverted in (0, 1):
            target = (need ^ (MASK if inverted else 0)) & care
            covers["and", inverted] = [value for value in values if target & ~value & care == 0]
            covers["or", inverted] = [value for value in values if value & ~target & care == 0]
        by_care = {}
        for value in values:
            by_care.setdefault(value & care, []).append(value)
        for costly in (False, True):
            for a in order:
                hits = []
                for rank, (kind, operation) in enumerate(OPERATIONS):
                    for inverted in (0, 1):
                        if costly != (kind == "xor" and inverted == 1):
                            continue
                        target = (need ^ (MASK if inverted else 0)) & care
                        if kind == "xor":
                            partners = by_care.get((target ^ a) & care, [])
                        else:
                            if a not in covers[kind, inverted]:
                                continue
                            partners = covers[kind, inverted]
                        for b in partners:
                            if b != a and (operation(a, b) & care) == target:
                                hits.append((b not in related, position[b], rank, inverted, kind, b))
                for _, _, _, inverted, kind, b in sorted(hits):
                    yield ("gate", kind, inverted, ("net", a), ("net", b))

    def search(need, care, pool, preferred, related):
        """Realizations of need (on care) from the pool, the cheapest first: a net, one gate of
        two nets, then a gate of the point's old function and a net or a gate of two nets.
        Those that keep the point's old function as an input come first, since they change the
        least."""
        values = sorted(pool.keys())
        ranked = sorted(values, key=lambda value: value not in related)
        for value in ranked:
            if (value ^ need) & care == 0:
                yield ("net", value)
        for value in ranked:
            if (value ^ need ^ MASK) & care == 0:
                yield ("inv", value)
        yield from one_gate(need, care, values, preferred, related)
        for old in sorted(value for value in preferred if value in pool):
            for kind, _ in OPERATIONS:
                for inverted in (0, 1):
                    target = need ^ (MASK if inverted else 0)
                    if kind == "and":
                        if target & ~old & care:
                            continue
                        inner_need, inner_care = target, care & old
                    elif kind == "or":
                        if ~target & old & care:
                            continue
                        inner_need, inner_care = target, care & ~old & MASK
                    else:
                        inner_need, inner_care = target ^ old, care
                    for value in values:
                        if (value ^ inner_need) & inner_care == 0:
                            yield ("gate", kind, inverted, ("net", old), ("net", value))
                    for inner in one_gate(inner_need, inner_care, values, (), related):
                        yield ("gate", kind, inverted, ("net", old), inner)

    def leaves(node):
        if node[0] in ("net", "inv"):
            return [node[1]]
        return leaves(node[3]) + leaves(node[4])

    def evaluate(node, value_of):
        if node[0] == "net":
            return value_of(node[1])
        if node[0] == "inv":
            return value_of(node[1]) ^ MASK
        operation = dict(OPERATIONS)[node[1]]
        return operation(evaluate(node[3], value_of), evaluate(node[4], value_of)) ^ (MASK if node[2] else 0)

    def gates_in(node):
        if node[0] != "gate":
            return 0
        # a nand2 or nor2 gives the complement, so a true polarity inside costs an inverter
        inner = sum(gates_in(child) + (1 if child[0] == "inv" or
                                       (child[0] == "gate" and (child[1] != "xor") != bool(child[2])) else 0)
                    for child in node[3:5])
        return 1 + inner

    CELLS = {"and": "nand2_1", "or": "nor2_1", "xor": "xor2_1"}

    def describe(node, nets):
        if node[0] == "net":
            return nets[node[1]]
        if node[0] == "inv":
            return f"not {nets[node[1]]}"
        text = f"{node[1]}({describe(node[3], nets)}, {describe(node[4], nets)})"
        return f"not {text}" if node[2] else text

    # gates, new nets and moved loads
    gates = []
    moves = []
    nets_made = []

    def new_net():
        nets_made.append(f"{arguments.prefix}_n{len(nets_made) + 1}")
        return nets_made[-1]

    def new_gate(kind, inputs, output):
        gates.append((f"{arguments.prefix}_g{len(gates) + 1}", kind, inputs, output))

    output_ports = {net for direction, net in base.ports if direction == "output"}
    output_ports |= {right for left, right in base.aliases.items() if left in output_ports}
    sink_cache = {}

    def sinks(net):
        """Registers, memories and clock gates that a net reaches through logic, and the
        output ports."""
        if net not in sink_cache:
            sink_cache[net] = fan_out(base, [net], output_ports)[1]
        return sink_cache[net]

    def plan_moves(flops, members, roots):
        """Loads that take the new function: those that reach only the patched registers.
        A buffer of the group whose loads all move is moved whole at its input."""
        polarity = dict(members)
        covered_flops = set(flops)
        moved = []
        all_new = {}

        def output_of(name):
            master, pins = base.cells[name]
            return [n for p, n in pins.items() if Netlist.is_output(master, p)]

        def is_all_new(net):
            if net in all_new:
                return all_new[net]
            result = True
            for name, pin in base.loads.get(net, []):
                outputs = output_of(name)
                if name in covered_flops:
                    continue
                if len(outputs) == 1 and outputs[0] in polarity:
                    result = result and is_all_new(outputs[0])
                elif not sinks(net) or not all(sinks(o) <= covered_flops for o in outputs):
                    result = False
            all_new[net] = result
            return result

        def handle(net, root):
            for name, pin in base.loads.get(net, []):
                outputs = output_of(name)
                if name in covered_flops:
                    moved.append((name, pin, polarity[net], root))
                elif len(outputs) == 1 and outputs[0] in polarity:
                    if is_all_new(outputs[0]):
                        moved.append((name, pin, polarity[net], root))
                    elif not handle(outputs[0], root):
                        return False
                elif all(sinks(o) <= covered_flops for o in outputs):
                    moved.append((name, pin, polarity[net], root))
                elif any(sinks(o) & covered_flops for o in outputs):
                    print(f"eco patch: {name} serves patched and other registers")
                    return False
            return True

        for root in sorted(roots):
            if not handle(root, root):
                return None
        return moved


    def centre_of(moved):
        points = [place_of(move[0]) for move in moved if place_of(move[0])]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def pick(pool, value, centre):
        candidates = sorted(set(pool[value]))
        return min(candidates, key=lambda net: distance(net_place(net), centre))

    def complement_out(node):
        """Whether the net that realizes node carries its complement."""
        if node[0] == "net":
            return False
        if node[0] == "inv":
            return True
        return (node[1] != "xor") != bool(node[2])

    def gate_count(realization, moved):
        need_true = any(move[2] == 0 for move in moved)
        need_false = any(move[2] == 1 for move in moved)
        if realization[0] == "gate":
            count = gates_in(realization)
        else:
            count = 0
        fix = need_true if complement_out(realization) else need_false
        return count + (1 if fix else 0)

    judge_forcing = []
    for judge_base, _ in judges:
        forcing = Simulator(base, functions, judge_base.seed, constants_of(base))
        forcing.drawn = judge_base.drawn
        forcing.bus_words = judge_base.bus_words
        judge_forcing.append(forcing)

    def judges_agree(flops, members, realization, nets):
        for (judge_base, judge_changed), forcing in zip(judges, judge_forcing):
            new_value = evaluate(realization, lambda value: judge_base.value(nets[value]))
            forcing.clear()
            forcing.forced = {net: new_value ^ (MASK if polarity else 0) for net, polarity in members}
            agrees = all(forcing.next_state(flop) == judge_changed.next_state(flop) for flop in flops)
            forcing.forced = {}
            forcing.clear()
            if not agrees:
                return False
        return True

    def candidate(flops, key):
        for signature in (key, key ^ MASK):
            found = requirement(signature, flops)
            if found is not None:
                break
        # A point that feeds registers of two changes can mend those of one, and leave the
        # others to their own point, whose loads it does not move.
        if found is None and len(flops) > 1:
            for signature in (key, key ^ MASK):
                served = [flop for flop in flops if requirement(signature, [flop]) is not None]
                if served and len(served) < len(flops):
                    found = requirement(signature, served)
                    if found is not None:
                        flops = served
                        break
        if found is None:
            return None
        members, need, care = found
        pool, roots, related = divisors_for(flops, members)
        moved = plan_moves(flops, members, roots)
        if moved is None:
            return None
        centre = centre_of(moved)
        watch = arguments.watch and arguments.watch in {net for net, _ in members}
        for tries, realization in enumerate(search(need, care, pool, {signature, signature ^ MASK}, related)):
            if tries >= arguments.tries:
                break
            nets = {value: pick(pool, value, centre) for value in leaves(realization)}
            if watch:
                print(f"eco patch: watch {arguments.watch}: try {tries} {describe(realization, nets)}")
            if judges_agree(flops, members, realization, nets):
                cost = (gate_count(realization, moved), len(moved))
                return cost, (flops, signature, members, roots, realization, nets, moved)
        if watch:
            print(f"eco patch: watch {arguments.watch}: nothing agrees, {bin(care).count('1')} values in care")
        return None

    # the largest set of registers first, and of the candidates for it the fewest gates and moves
    remaining = set(differing)
    patches = []
    while remaining:
        ranked = sorted(((len(flops & remaining), key, flops & remaining) for key, flops in signatures.items()
                         if flops & remaining), key=lambda item: (-item[0], item[1]))
        best = None
        tried = 0
        for coverage, key, flops in ranked:
            if best is not None and (coverage < len(best[1][0]) or tried >= 40):
                break
            found = candidate(sorted(flops), key)
            if found is None:
                continue
            tried += 1
            if best is None or found[0] < best[0]:
                best = found
        if best is None:
            fail(f"no patch found for {sorted(remaining)}")
        patches.append(best[1])
        remaining -= set(best[1][0])

    # Each root of a group gets its own gates, as the base gave each its own driver, and no new
    # or reused net drives more loads than the library's fanout limit.
    added_loads = {}

    def chunks(loads):
        ordered = sorted(loads, key=lambda load: place_of(load[0]) or (0, 0))
        size = arguments.max_fanout
        return [ordered[index:index + size] for index in range(0, len(ordered), size)]

    def attach(loads, net):
        for name, pin, _ in loads:
            moves.append((name, pin, net))

    def existing_room(net):
        return arguments.max_fanout - len(base.loads.get(net, [])) - added_loads.get(net, 0)

    def from_existing(net, loads, inverted):
        """Loads onto an existing net, or behind spare buffers or inverters where it has no room."""
        if not loads:
            return
        if not inverted and len(loads) <= existing_room(net):
            attach(loads, net)
            added_loads[net] = added_loads.get(net, 0) + len(loads)
            return
        for group in chunks(loads):
            output = new_net()
            new_gate("inv_2" if inverted else "buf_2", ("A", net), output)
            added_loads[net] = added_loads.get(net, 0) + 1
            attach(group, output)

    for flops, signature, members, roots, realization, nets, moved in patches:
        by_root = {}
        for name, pin, polarity, root in moved:
            by_root.setdefault(root, []).append((name, pin, polarity))
        kind = realization[0]

        def true_input(node):
            """A net that carries node's own value, built from spares where needed."""
            if node[0] == "net":
                return nets[node[1]]
            output = new_net()
            if node[0] == "inv":
                new_gate("inv_2", ("A", nets[node[1]]), output)
                return output
            new_gate(CELLS[node[1]], ("A", true_input(node[3]), "B", true_input(node[4])), output)
            if complement_out(node):
                inverter = new_net()
                new_gate("inv_2", ("A", output), inverter)
                return inverter
            return output

        if kind == "gate":
            inputs = ("A", true_input(realization[3]), "B", true_input(realization[4]))
        for root in sorted(by_root):
            true_loads = [load for load in by_root[root] if load[2] == 0]
            false_loads = [load for load in by_root[root] if load[2] == 1]
            if kind == "net":
                from_existing(nets[realization[1]], true_loads, False)
                from_existing(nets[realization[1]], false_loads, True)
                continue
            if kind == "inv":
                from_existing(nets[realization[1]], false_loads, False)
                from_existing(nets[realization[1]], true_loads, True)
                continue
            cell = CELLS[realization[1]]
            direct = false_loads if complement_out(realization) else true_loads
            other = true_loads if complement_out(realization) else false_loads
            groups = chunks(direct) or [[]]
            other_groups = chunks(other)
            if len(groups[-1]) + len(other_groups) > arguments.max_fanout:
                groups.append([])
            for group in groups:
                output = new_net()
                new_gate(cell, inputs, output)
                attach(group, output)
            for group in other_groups:
                inverter = new_net()
                new_gate("inv_2", ("A", output), inverter)
                attach(group, inverter)

    # the nearest tie-high net of the base for each released reset pin
    tie_nets = sorted(net for net, (name, pin) in base.driver.items()
                      if base.cells[name][0].startswith("sg13g2_tiehi"))
    for flop in released:
        room = [net for net in tie_nets if existing_room(net) > 0]
        if not room:
            fail(f"no tie-high net with room for the reset of {flop}")
        net = min(room, key=lambda candidate: (distance(net_place(candidate), place_of(flop)), candidate))
        moves.append((flop, "RESET_B", net))
        added_loads[net] = added_loads.get(net, 0) + 1
        print(f"eco patch: reset pin of {flop} moves to tie-high net {net}, "
              f"{distance(net_place(net), place_of(flop)) / 1000:.1f} um away")

    for flops, signature, members, roots, realization, nets, moved in patches:
        print(f"eco patch: point {' '.join(sorted(roots))} for {len(flops)} registers ({flops[0]} ...), "
              f"{describe(realization, nets)}, {len(moved)} loads")
    if len(gates) > arguments.max_gates:
        fail(f"{len(gates)} gates, more than {arguments.max_gates}")

    # the base with the patch, against the changed netlist, over fresh values
    for name, kind, inputs, output in gates:
        master = f"sg13g2_{kind}"
        pins = dict(zip(inputs[0::2], inputs[1::2]))
        output_pin = "X" if kind in ("xor2_1", "buf_2") else "Y"
        pins[output_pin] = output
        base.cells[name] = (master, pins)
        base.driver[output] = (name, output_pin)
    for name, pin, net in moves:
        base.cells[name][1][pin] = net
    loads_after = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if not Netlist.is_output(master, pin):
                loads_after[net] = loads_after.get(net, 0) + 1
    touched = {net for _, _, net in moves} | {net for _, _, inputs, _ in gates for net in inputs[1::2]}
    for net in sorted(touched):
        if loads_after.get(net, 0) > max(arguments.max_fanout, len(base.loads.get(net, []))):
            fail(f"net {net} drives {loads_after[net]} loads with the patch, more than {arguments.max_fanout}")
    for draw in range(2):
        check_base = Simulator(base, functions, arguments.seed + 1000 + draw, constants_of(base))
        check_changed = Simulator(changed, functions, arguments.seed + 1000 + draw, constants_of(changed))
        wrong = [flop for flop in changed_flops if check_base.next_state(flop) != check_changed.next_state(flop)
                 or check_base.reset(flop) != check_changed.reset(flop)]
        if wrong:
            fail(f"{len(wrong)} registers differ with the patch applied, such as {wrong[0]}")
    print(f"eco patch: with the patch applied every one of {len(changed_flops)} registers agrees over "
          f"2 fresh draws of {WIDTH} values")

    with open(arguments.patch, "w") as out:
        out.write("set eco_gates {\n")
        for name, kind, inputs, output in gates:
            out.write("  {%s %s {%s} {%s}}\n" % (name, kind, " ".join("{%s}" % item for item in inputs), output))
        out.write("}\nset eco_moves {\n")
        for name, pin, net in moves:
            out.write("  {{%s} %s {%s}}\n" % (name, pin, net))
        out.write("}\n")
    for name, kind, inputs, output in gates:
        print(f"eco patch: gate {name} {kind} {' '.join(inputs)} -> {output}")
    print(f"eco patch: {len(gates)} gates, {len(moves)} pins moved, {len(patches)} patch points, "
          f"{len(released)} resets released")
    print("eco patch: PASS")


if __name__ == "__main__":
    main()
