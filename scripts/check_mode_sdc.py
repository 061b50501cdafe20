#!/usr/bin/env python3
import argparse
import re
import sys

import check_results

SECTIONS = ("read_sdc", "check_setup", "report_checks", "end")
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error:|^Warning:")
ROW = re.compile(r"\s(INF|-?[\d.]+)\s+(-?[\d.]+)\s+(INF|-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def split_sections(lines):
    sections = {"start": []}
    current = "start"
    for line in lines:
        heading = re.match(r"^== (\w+)$", line)
        if heading and heading.group(1) in SECTIONS:
            current = heading.group(1)
            sections[current] = []
        else:
            sections[current].append(line)
    return sections


def main():
    parser = argparse.ArgumentParser(
        description="Judges the log of check_mode_sdc.tcl: a clean read of one mode's SDC, and no unconstrained endpoint.")
    parser.add_argument("log")
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().split("\n")
    except OSError as error:
        print("FAIL read: %s" % error)
        print("0 passed, 1 failed")
        return 1
    sections = split_sections(lines)
    results = []

    ended = [line for line in lines if line.startswith("session ended with exit")]
    errors = [line for line in lines if line.startswith("Error:") or "[ERROR" in line]
    results.append(("session", "end" in sections and not ended and not errors,
                    "; ".join(ended + errors) or "the session read the SDC and ran both checks"))

    if "read_sdc" in sections:
        stop = sections.get("check_setup")
        messages = [line.strip() for line in sections["read_sdc"] if MESSAGE.search(line)]
        results.append(("objects", not messages and stop is not None,
                        "; ".join(messages[:6]) if messages else
                        ("every object of the SDC matched" if stop is not None else "the read did not finish")))
    else:
        results.append(("objects", False, "the session stopped before read_sdc"))

    if "check_setup" in sections and "report_checks" in sections:
        warnings = [line.strip() for line in sections["check_setup"] if line.strip()]
        results.append(("check_setup", not warnings, "; ".join(warnings[:6]) or "no unconstrained endpoint"))
    else:
        results.append(("check_setup", False, "not reached"))

    if "report_checks" in sections and "end" in sections:
        group = None
        timed = 0
        loose = []
        for line in sections["report_checks"]:
            heading = re.match(r"^(max_delay/setup|min_delay/hold) group (.+?)\s*$", line)
            row = ROW.search(line)
            if heading:
                group = heading.group(2)
            elif row:
                timed += 1
                if group == "unconstrained" or "INF" in (row.group(1), row.group(3)):
                    loose.append(line.split()[0])
        results.append(("unconstrained", timed > 0 and not loose,
                        "%d endpoints timed, %d unconstrained%s" % (
                            timed, len(loose), (": " + ", ".join(loose[:8])) if loose else "")))
    else:
        results.append(("unconstrained", False, "not reached"))

    print("%s mode" % args.mode)
    return check_results.report(results)


if __name__ == "__main__":
    sys.exit(main())
