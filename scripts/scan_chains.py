#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
REGISTER_CHAIN = 7
CORE_CLOCK = "clk_core"
REGISTER_CLOCK = "clk_reg"
# spare cells for metal-only changes, spare_rRRcCC_KIND_N
SPARE_CELL = r"^spare_r\d{2}c\d{2}_\w+_\d+$"


class Failure(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_models(paths):
    """Pin directions of every cell, and which cells only buffer or invert."""
    cells = {}
    for path in paths:
        text = strip_comments(open(path, errors="replace").read())
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            name, body = module.group(1), module.group(3)
            outputs = set()
            inputs = set()
            for kind, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                pins = re.findall(r"\b(\w+)\b", re.sub(r"\[.*?\]", " ", names))
                pins = [pin for pin in pins if pin not in ("wire", "reg", "logic")]
                (outputs if kind == "output" else inputs).update(pins)
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", function, re.M)
            gates = [gate for gate in gates if gate[0] not in ("input", "output", "wire", "reg")]
            role = None
            if len(outputs) == 1 and len(inputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                terminals = [term.strip() for term in gates[0][1].split(",")]
                if terminals == [next(iter(outputs)), next(iter(inputs))]:
                    role = "buffer" if gates[0][0] == "buf" else "inverter"
            cells[name] = {"outputs": outputs, "inputs": inputs, "role": role}
    return cells


def read_netlist(path, cells):
    text = strip_comments(open(path).read())
    ports = {}
    instances = {}
    drivers = {}
    loads = {}

    def add_driver(net, who):
        if net in drivers:
            raise Failure(f"net {net} has several drivers")
        drivers[net] = who

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "supply")):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, width, high, low, names = declaration.groups()
            for name in re.findall(r"\\\S+|\w+", names):
                name = net_name(name)
                if width:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    for bit in bits:
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            target, source = net_name(assign.group(1)), net_name(assign.group(2))
            name = f"assign:{target}"
            instances[name] = {"cell": "assign", "pins": {"A": source, "X": target}}
            add_driver(target, (name, "X"))
            loads.setdefault(source, []).append((name, "A"))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, body = instance.group(1), net_name(instance.group(2)), instance.group(3)
        if cell not in cells:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if not net.strip() or "{" in net:
                continue
            pins[pin] = net_name(net)
        instances[name] = {"cell": cell, "pins": pins}
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"]:
                add_driver(net, (name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            add_driver(port, ("port", port))
    return ports, instances, drivers, loads


class Netlist:
    def __init__(self, path, models, scan_pin, clock_pin):
        self.cells = read_models(models)
        self.ports, self.instances, self.drivers, self.loads = read_netlist(path, self.cells)
        self.scan_pin = scan_pin
        self.clock_pin = clock_pin

    def role(self, name):
        cell = self.instances[name]["cell"]
        if cell == "assign":
            return "buffer"
        return self.cells[cell]["role"]

    def output_net(self, name):
        cell = self.instances[name]["cell"]
        pins = self.instances[name]["pins"]
        if cell == "assign":
            return pins["X"]
        return next(pins[pin] for pin in self.cells[cell]["outputs"] if pin in pins)

    def input_net(self, name):
        cell = self.instances[name]["cell"]
        pins = self.instances[name]["pins"]
        if cell == "assign":
            return pins["A"]
        return next(pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins)

    def is_scan_flop(self, name):
        return name in self.instances and self.scan_pin in self.instances[name]["pins"]

    def is_spare_flop(self, name):
        """A flop of a spare cluster with its output open; one that a change took into use is the design's."""
        net = self.instances[name]["pins"].get("Q")
        return bool(re.match(SPARE_CELL, name)) and (net is None or (net not in self.loads and net not in self.ports))

    def scan_flops(self):
        return [name for name in self.instances if self.is_scan_flop(name) and not self.is_spare_flop(name)]

    def spare_flops(self):
        return [name for name in self.instances if self.is_scan_flop(name) and self.is_spare_flop(name)]

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, with their polarity."""
        found = []
        stack = [(net, 0, 0)]
        while stack:
            current, inverted, depth = stack.pop()
            if depth > 64:
                raise Failure(f"buffer path from {net} is too deep")
            for name, pin in self.loads.get(current, []):
                if self.role(name) in ("buffer", "inverter"):
                    stack.append((self.output_net(name), inverted ^ (self.role(name) == "inverter"), depth + 1))
                else:
                    found.append((name, pin, inverted))
            if current in self.ports and self.ports[current] == "output":
                found.append(("port", current, inverted))
        return found

    def backward(self, net):
        """The driver of a net behind buffers and inverters, with the polarity."""
        inverted = 0
        for _ in range(64):
            if net not in self.drivers:
                raise Failure(f"net {net} has no driver")
            name, pin = self.drivers[net]
            if name == "port" or self.role(name) not in ("buffer", "inverter"):
                return name, pin, net, inverted
            inverted ^= self.role(name) == "inverter"
            net = self.input_net(name)
        raise Failure(f"buffer path to {net} is too deep")

    def clock_of(self, flop):
        net = self.instances[flop]["pins"].get(self.clock_pin)
        for _ in range(16):
            if net is None:
                raise Failure(f"{flop} has no clock")
            name, pin, net, _ = self.backward(net)
            if name == "port":
                return pin
            pins = self.instances[name]["pins"]
            if self.clock_pin not in pins:
                raise Failure(f"clock of {flop} comes from {name}, which is no clock gate")
            net = pins[self.clock_pin]
        raise Failure(f"clock of {flop} passes too many gates")

    def trace(self, index):
        port = f"scan_in[{index}]"
        if port not in self.drivers:
            raise Failure(f"no port {port}")
        flops = []
        inverted = 0
        net = port
        seen = set()
        while True:
            steps = [(name, value) for name, pin, value in self.forward(net)
                     if pin == self.scan_pin and self.is_scan_flop(name)]
            if not steps:
                break
            if len(steps) > 1:
                raise Failure(f"chain {index} forks after {len(flops)} flops at net {net}")
            flop, value = steps[0]
            if flop in seen:
                raise Failure(f"chain {index} loops at {flop}")
            seen.add(flop)
            flops.append(flop)
            inverted ^= value
            net = self.instances[flop]["pins"].get("Q")
            if net is None:
                raise Failure(f"{flop} has no Q net")
        if not flops:
            raise Failure(f"chain {index} reaches no scan flop from {port}")

        # the chain leaves through a gate that test_mode opens
        out = f"scan_out[{index}]"
        if out not in self.ports:
            raise Failure(f"no port {out}")
        name, pin, _, gate_inverted = self.backward(out)
        if name == "port":
            raise Failure(f"{out} comes straight from a port")
        pins = self.instances[name]["pins"]
        sources = {}
        for input_pin in self.cells[self.instances[name]["cell"]]["inputs"]:
            if input_pin in pins:
                sources[input_pin] = self.backward(pins[input_pin])
        opened = [p for p, source in sources.items() if source[0] == "port" and source[1] == "test_mode"]
        data = [p for p, source in sources.items() if source[0] == flops[-1]]
        if len(sources) != 2 or len(opened) != 1 or len(data) != 1:
            raise Failure(f"{out} is not driven from {flops[-1]} through a gate on test_mode")
        inverted ^= gate_inverted ^ sources[data[0]][3]
        return flops, inverted


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--scan-pin", default="SCD")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--plusargs", help="file for the shift bench's plusargs")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.models, args.scan_pin, args.clock_pin)
        all_flops = netlist.scan_flops()
        spare_flops = netlist.spare_flops()
        if not all_flops:
            raise Failure("the netlist has no scan flops")
        problems = []
        chained = {}
        lengths = []
        polarities = []
        print(f"{'chain':>5}  {'flops':>6}  {'clock':<9}  inverted")
        for index in range(CHAINS):
            flops, inverted = netlist.trace(index)
            clocks = sorted({netlist.clock_of(flop) for flop in flops})
            print(f"{index:>5}  {len(flops):>6}  {','.join(clocks):<9}  {inverted}")
            want = REGISTER_CLOCK if index == REGISTER_CHAIN else CORE_CLOCK
            if clocks != [want]:
                problems.append(f"chain {index} is clocked by {','.join(clocks)}, not {want} alone")
            for flop in flops:
                if flop in chained:
                    problems.append(f"{flop} is in chains {chained[flop]} and {index}")
                chained[flop] = index
            lengths.append(len(flops))
            polarities.append(inverted)
        extra = [f"scan_in[{index}]" for index in range(CHAINS, 64) if f"scan_in[{index}]" in netlist.ports]
        if extra:
            problems.append(f"more than {CHAINS} chains: {', '.join(extra)}")
        missing = [flop for flop in all_flops if flop not in chained]
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
        print(f"total  {sum(lengths):>6}  of {len(all_flops)} scan flops, {len(spare_flops)} spare flops left out")
    except (Failure, OSError) as error:
        print(f"scan chains: FAIL: {error}")
        return 1

    for problem in problems:
        print(f"scan chains: FAIL: {problem}")
    if problems:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for index in range(CHAINS):
                out.write(f"+length{index}={lengths[index]}\n+inverted{index}={polarities[index]}\n")
    print(f"scan chains: PASS: {CHAINS} chains, chain {REGISTER_CHAIN} on {REGISTER_CLOCK}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
