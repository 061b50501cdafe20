#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Failure, Netlist  # noqa: E402


def statement_span(text, name):
    """Start and end of the statement that instantiates or assigns name."""
    if name.startswith("assign:"):
        target = re.escape(name[len("assign:"):]).replace(r"\[", r"\s*\[")
        match = re.search(r"\bassign\s+\\?%s\s*=" % target, text)
    else:
        escaped = re.escape(name)
        match = re.search(r"^\s*\w+\s+(?:\\%s\s|%s\b)\s*\(" % (escaped, escaped), text, re.M)
    if not match:
        raise Failure(f"no statement for {name}")
    return match.start(), text.index(";", match.start()) + 1


def connection(statement, pin):
    match = re.search(r"\.%s\s*\(([^()]*)\)" % pin, statement)
    if not match:
        raise Failure(f"no pin {pin} in '{statement.strip()[:80]}'")
    return match


def rewire(text, name, changes):
    start, end = statement_span(text, name)
    statement = text[start:end]
    for pin, net in changes.items():
        match = connection(statement, pin)
        statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def pin_text(text, name, pin):
    start, end = statement_span(text, name)
    return connection(text[start:end], pin).group(1).strip()


def main():
    parser = argparse.ArgumentParser(description="writes a netlist with one planted fault")
    parser.add_argument("fault", choices=["unreset", "scan-enable-off", "scan-cut", "gate-test-low", "swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port, for unreset and swap")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=0)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.models, "SCD", "CLK")
        text = open(args.netlist).read()

        if args.fault == "unreset":
            # the register that drives the port keeps its start value for good
            name, _, _, _ = netlist.backward(args.port[0])
            pins = netlist.instances[name]["pins"] if name != "port" else {}
            if not {"D", "Q", "RESET_B"} <= set(pins):
                raise Failure(f"{args.port[0]} is not driven by a register with a reset")
            text = rewire(text, name, {"RESET_B": "1'b1", "D": pin_text(text, name, "Q")})
            summary = f"{name} holds its start value"

        elif args.fault in ("scan-enable-off", "scan-cut"):
            flops, _ = netlist.trace(args.chain)
            if args.position >= len(flops):
                raise Failure(f"chain {args.chain} has only {len(flops)} flops")
            flop = flops[args.position]
            if args.fault == "scan-enable-off":
                text = rewire(text, flop, {"SCE": "1'b0"})
                summary = f"{flop}, flop {args.position} of chain {args.chain}, never shifts"
            else:
                text = rewire(text, flop, {"SCD": "1'b0"})
                summary = f"chain {args.chain} is cut ahead of {flop}, flop {args.position}"

        elif args.fault == "gate-test-low":
            # every clock gate that synthesis inferred takes its test enable from a low tie again
            gates = re.findall(r"^\s*sg13g2_slgcp_\d+\s+(\\clockgate\S+|clockgate\S+)\s*\(", text, re.M)
            if not gates:
                raise Failure("no inferred clock gate")
            for gate in gates:
                text = rewire(text, gate.lstrip("\\"), {"SCE": "1'b0"})
            summary = f"{len(gates)} inferred clock gates have their test enable tied low"

        else:
            if len(args.port) != 2:
                raise Failure("swap takes two ports")
            drivers = []
            for port in args.port:
                if port not in netlist.drivers:
                    raise Failure(f"{port} has no driver")
                drivers.append(netlist.drivers[port])
            nets = [pin_text(text, name, pin) if not name.startswith("assign:") else None
                    for name, pin in drivers]
            for (name, pin), port, net in zip(drivers, reversed(args.port), reversed(nets)):
                if name.startswith("assign:"):
                    start, end = statement_span(text, name)
                    statement = re.sub(r"(\bassign\s+)[^=]*=", lambda match: f"{match.group(1)}{port} =",
                                       text[start:end], count=1)
                    text = text[:start] + statement + text[end:]
                else:
                    text = rewire(text, name, {pin: net if net else port})
            summary = f"{args.port[0]} and {args.port[1]} are swapped"
    except (Failure, OSError) as error:
        print(f"break_netlist: {error}")
        return 1

    with open(args.output, "w") as out:
        out.write(text)
    print(f"break_netlist: {args.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
