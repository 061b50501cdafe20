#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

import check_results

# timing types that the comparison holds, as (kind, path delay) of the measurement
KINDS = {
    "setup_rising": ("setup", "max"),
    "hold_rising": ("hold", "min"),
    "rising_edge": ("clock-to-output", None),
}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]', text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group, closed=True):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, values)))
                else:
                    group.attributes.setdefault(name, []).append(values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable("%s: unexpected '%s' after '%s'" % (path, tokens[position], name))
        if closed:
            raise Unreadable("%s: a group is not closed" % path)
        return group

    top = body(Group("file", []), closed=False)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable("%s holds %d libraries, expected one" % (path, len(libraries)))
    return libraries[0]


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        if group.arguments and group.arguments[0] == "scalar":
            self.variables, self.indices = [], []
        elif template is None:
            raise Unreadable("table template %s is not defined" % group.arguments)
        else:
            self.variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                              if key in template.attributes]
            self.indices = []
            for number, _ in enumerate(self.variables, 1):
                key = "index_%d" % number
                source = group.attributes.get(key) or template.attributes.get(key)
                self.indices.append(numbers(source[0]))
        rows = [numbers([row]) for row in group.attributes["values"][0]]
        self.values = rows if len(self.variables) == 2 else [value for row in rows for value in row]

    def at(self, point):
        if not self.variables:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def read_arcs(library):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable("the library holds %d cells, expected one" % len(cells))
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")

    arcs = {}
    skipped = []
    capacitance = {}
    for pin in pins:
        port = pin.arguments[0]
        capacitance[port] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_PIN_TYPES:
                skipped.append((port, kind))
                continue
            if kind not in KINDS:
                raise Unreadable("pin %s: timing_type %s is not compared" % (port, kind))
            clock = timing.attributes.get("related_pin")
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if not edge:
                    continue
                key = (port, clock, KINDS[kind][0], edge)
                if key not in arcs:
                    arcs[key] = {"port": port, "clock": clock, "kind": KINDS[kind][0], "edge": edge,
                                 "delay": KINDS[kind][1], "tables": []}
                arcs[key]["tables"].append(Table(table, templates))
    return list(arcs.values()), skipped, capacitance


def read_measurements(path):
    lines = open(path).read().split("\n")
    if not lines or not lines[0].startswith("corner "):
        raise Unreadable("%s: no corner line" % path)
    corner = lines[0].split()[1]
    loads, periods, paths = {}, {}, {}
    key, text = None, []

    def finish():
        if key is None:
            return
        found = []
        group = None
        for line in text:
            heading = re.match(r"^(max_delay/setup|min_delay/hold) group (.+?)\s*$", line)
            row = re.search(r"\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$", line)
            if heading:
                group = heading.group(2)
            elif row:
                if group is None:
                    raise Unreadable("%s: %s: a path without its group" % (path, " ".join(key)))
                found.append({"group": group, "required": float(row.group(1)),
                              "arrival": float(row.group(2)), "slack": float(row.group(3))})
        if not found and not any("No paths found." in line for line in text):
            raise Unreadable("%s: %s: neither paths nor 'No paths found.'" % (path, " ".join(key)))
        paths[key] = found

    for line in lines[1:]:
        if line.startswith("== "):
            finish()
            key, text = tuple(line.split()[1:]), []
        elif key is None and line.startswith("load "):
            loads[line.split()[1]] = float(line.split()[2])
        elif key is None and line.startswith("clock "):
            periods[line.split()[1]] = float(line.split()[2])
        elif key is None and line.strip():
            raise Unreadable("%s: '%s' is not read" % (path, line))
        else:
            text.append(line)
    finish()
    if not paths:
        raise Unreadable("%s holds no report" % path)
    return corner, loads, periods, paths


def measured_value(checks, clock, kind, periods):
    # Paths start and end on the one clock; the groups of exceptions are left out.
    found = [check for check in checks if check["group"] == clock]
    if not found:
        return None
    if kind == "clock-to-output":
        return found[0]["arrival"]
    if kind == "setup":
        return periods[clock] - found[0]["slack"]
    return -found[0]["slack"]


def read_derates(path):
    derates = {"late": 1.0, "early": 1.0}
    for line in open(path):
        if not line.lstrip().startswith("set_timing_derate"):
            continue
        words = line.split()
        match = re.match(r"^set_timing_derate -(early|late) ([\d.]+)(?: -(cell_delay|net_delay))?$", " ".join(words))
        if not match:
            raise Unreadable("%s: '%s' is not read" % (path, line.strip()))
        if match.group(3) != "net_delay":
            derates[match.group(1)] = float(match.group(2))
    return derates


def read_corner(corner, views, parasitics):
    # the cells' library of the corner as the library snippet names it, and the
    # parasitics' scale as the extraction snippet gives it
    suffixes = re.search(r"set view_suffix \[dict get \{([^}]*)\}", open(views).read())
    scales = re.search(r"set parasitics_scale \[dict get \{([^}]*)\}", open(parasitics).read())
    if not suffixes or not scales:
        raise Unreadable("no corner table in %s or %s" % (views, parasitics))
    suffix = dict(zip(*[iter(suffixes.group(1).split())] * 2)).get(corner, "")
    scale = dict(zip(*[iter(scales.group(1).split())] * 2)).get(corner)
    match = re.match(r"^\w+_(\d+)p(\d+)V_(m?)(\d+)C$", suffix)
    if not match or scale is None:
        raise Unreadable("corner %s: library '%s', scale %s" % (corner, suffix, scale))
    voltage = float("%s.%s" % (match.group(1), match.group(2)))
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return {"voltage": voltage, "temperature": temperature, "capacitance_scale": float(scale)}


def main():
    parser = argparse.ArgumentParser(
        description="Compares a Liberty view's port arcs with the routed block's own timing at one corner.")
    parser.add_argument("liberty")
    parser.add_argument("timing", help="report of report_port_timing.tcl at the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--views", default="flow/ihp/corner_libraries.tcl")
    parser.add_argument("--parasitics", default="flow/ihp/corner_parasitics.tcl")
    parser.add_argument("--spef", required=True, help="the hand-off SPEF of the corner")
    parser.add_argument("--sdc", required=True, help="the SDC that the view was written from, for its derates")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--not-compared", default="",
                        help="ports whose paths the SDC bounds by exceptions, which no Liberty arc holds")
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000.0
    excluded = set(args.not_compared.split())

    try:
        library = parse_liberty(args.liberty)
        arcs, skipped, capacitance = read_arcs(library)
        derates = read_derates(args.sdc)
        expected = read_corner(args.corner, args.views, args.parasitics)
        corner, loads, periods, paths = read_measurements(args.timing)
        spef_unit = None
        with open(args.spef) as spef:
            for number, line in enumerate(spef):
                if line.startswith("*C_UNIT"):
                    spef_unit = line.split()
                    break
                if number > 200:
                    break
    except (Unreadable, OSError, KeyError, IndexError) as error:
        print("FAIL read: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results = []
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    results.append(("corner", corner == args.corner and abs(voltage - expected["voltage"]) < 1e-6
                    and abs(temperature - expected["temperature"]) < 1e-6,
                    "%s at %.2f V, %.0f C; timing of the %s corner" % (
                        library.arguments[0], voltage, temperature, corner)))
    scale = float(spef_unit[1]) if spef_unit and len(spef_unit) == 3 and spef_unit[2] == "PF" else None
    results.append(("derates", True, "clock-to-output arcs taken at %.2f late and %.2f early" % (
        derates["late"], derates["early"])))
    results.append(("parasitics", scale is not None and abs(scale - expected["capacitance_scale"]) < 1e-6,
                    "%s: %s" % (args.spef, " ".join(spef_unit) if spef_unit else "no *C_UNIT line")))

    # Arcs are read with an ideal clock and data edge, as the view's SDC gives them. An
    # output table counts the output's own capacitance (the block's wire to the pin) into
    # its load. The delay arcs carry no derate, which the chip applies to the block as to
    # any cell, while the setup and hold tables hold the block's own derates already.
    differences = {}
    unmeasured = []
    for arc in arcs:
        if arc["port"] in excluded:
            continue
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0,
                 "total_output_net_capacitance": loads.get(arc["port"], 0.0) + capacitance[arc["port"]]}
        # A clock-to-output arc comes as an early and a late table, or as one for both.
        models = sorted(table.at(point) for table in arc["tables"])
        if arc["delay"]:
            pairs = [(arc["delay"], models[-1 if arc["delay"] == "max" else 0])]
        else:
            pairs = [("max", models[-1]), ("min", models[0])]
        if len(arc["tables"]) > (1 if arc["delay"] else 2):
            unmeasured.append("%s %s %s: %d tables" % (arc["kind"], arc["port"], arc["edge"], len(models)))
            continue
        for delay, model in pairs:
            if arc["kind"] == "clock-to-output":
                model *= derates["late" if delay == "max" else "early"]
            key = (arc["clock"], arc["port"], arc["edge"], delay)
            value = measured_value(paths.get(key, []), arc["clock"], arc["kind"], periods)
            if value is None:
                unmeasured.append("%s %s %s %s" % (arc["kind"], arc["port"], arc["edge"], delay))
                continue
            differences.setdefault((arc["kind"], delay), []).append((model - value, model, value, arc))

    # every timed port has its arcs
    modelled = {(arc["clock"], arc["port"], arc["kind"], arc["edge"]) for arc in arcs}
    unmodelled = []
    for (clock, port, edge, delay), checks in sorted(paths.items()):
        if port in excluded:
            continue
        kind = "clock-to-output" if port in loads else ("setup" if delay == "max" else "hold")
        if measured_value(checks, clock, kind, periods) is not None \
                and (clock, port, kind, edge) not in modelled:
            unmodelled.append("%s %s %s %s" % (kind, port, edge, delay))

    for (kind, delay), found in sorted(differences.items()):
        name = "%s %s" % (kind, "late" if delay == "max" else "early") if kind == "clock-to-output" else kind
        worst = max(found, key=lambda entry: abs(entry[0]))
        over = [entry for entry in found if abs(entry[0]) > tolerance]
        detail = "%d arcs, worst %+.1f ps at %s %s (Liberty %.4f, block %.4f ns), mean %+.1f ps" % (
            len(found), worst[0] * 1000, worst[3]["port"], worst[3]["edge"], worst[1], worst[2],
            1000 * sum(entry[0] for entry in found) / len(found))
        if over:
            detail += ", %d over %.1f ps: %s" % (len(over), args.tolerance_ps, ", ".join(
                "%s %s %+.1f" % (entry[3]["port"], entry[3]["edge"], entry[0] * 1000) for entry in over[:5]))
        results.append((name, not over, detail))
    for kind in ("setup", "hold", "clock-to-output"):
        if not any(key[0] == kind for key in differences):
            results.append((kind, False, "no arc compared"))

    results.append(("coverage", not unmeasured and not unmodelled,
                     "%d arcs compared; %s; %s; clock pin arcs not compared: %d; ports left out: %s" % (
                         sum(len(found) for found in differences.values()),
                         "no Liberty arc without a path" if not unmeasured else
                         "Liberty arcs without a path: " + ", ".join(unmeasured[:6]),
                         "no timed port without an arc" if not unmodelled else
                         "timed without an arc: " + ", ".join(unmodelled[:6]),
                         len(skipped), " ".join(sorted(excluded)) or "none")))

    print("%s corner" % args.corner)
    return check_results.report(results)


if __name__ == "__main__":
    sys.exit(main())
