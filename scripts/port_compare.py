#!/usr/bin/env python3
import re
import sys

BEAT = re.compile(r"REPORT (\d+) ([01]) ([01]) ([0-9a-f]{16})$")


class Failure(Exception):
    pass


def read_run(path):
    beats = []
    search = None
    passed = 0
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise Failure(str(error))
    for line in lines:
        if line.startswith("REPORT"):
            match = BEAT.match(line)
            if not match:
                raise Failure(f"{path}: unreadable beat '{line}'")
            if int(match.group(1)) != len(beats):
                raise Failure(f"{path}: beat {match.group(1)} out of order")
            beats.append(match.group(2, 3, 4))
        elif line.startswith("PORT search_cycles"):
            search = int(line.split()[2])
        elif line.startswith("PORT PASS"):
            passed += 1
        elif "FAIL" in line:
            raise Failure(f"{path}: {line.strip()}")
    if passed != 1 or search is None or not beats:
        raise Failure(f"{path}: the run did not finish with a search time and a pass")
    return beats, search


def main():
    if len(sys.argv) != 3:
        print("usage: port_compare.py REFERENCE_LOG NETLIST_LOG")
        return 2
    try:
        reference, reference_search = read_run(sys.argv[1])
        netlist, netlist_search = read_run(sys.argv[2])
    except Failure as error:
        print(f"port: FAIL: {error}")
        return 1

    print(f"{'run':<10} {'beats':>6} {'search cycles':>14}")
    print(f"{'reference':<10} {len(reference):>6} {reference_search:>14}")
    print(f"{'netlist':<10} {len(netlist):>6} {netlist_search:>14}")
    for index, (left, right) in enumerate(zip(reference, netlist)):
        if left != right:
            print(f"port: FAIL: beat {index} differs: {' '.join(left)} against {' '.join(right)}")
            return 1
    if len(reference) != len(netlist):
        print(f"port: FAIL: {len(reference)} beats against {len(netlist)}")
        return 1
    print(f"port: PASS: {len(reference)} report beats bit-identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
