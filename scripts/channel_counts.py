#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

COLUMNS = (("frame buffer", "u_fb"), ("cube", "u_cube"))
MACRO_MASTER = r"^RM_IHPSG13_"
REACH_UM = 25.0

DEFINITION = """\
channel: the column's width (its macros' x span) by the gap between the pin edges of a
  face-to-face macro pair, A the northern pair's and B the southern's
cells: every standard cell whose centre lies in the channel, pin registers, spare and tie
  cells included
crossing net: a net that joins a cell in the channel or within {reach:.0f} um of it north
  or south (which takes in the two macros of the pair) to a cell, macro or port whose
  centre lies outside the column's x span"""


class Failure(Exception):
    pass


def kit_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return ([os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")] +
            sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))))


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            height = float(size.group(2))

            # which edge the signal pins sit on, unrotated
            edges = set()
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.findall(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2)):
                    y0, y1 = float(rect[1]), float(rect[3])
                    if y0 <= 0.01:
                        edges.add("south")
                    elif y1 >= height - 0.01:
                        edges.add("north")
            masters[macro.group(1)] = {"width": float(size.group(1)), "height": height, "edges": edges}
    return masters


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise Failure("no %s section" % section)
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path, masters):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        name, master, rest = re.match(r"- (\S+) (\S+)(.*)", statement, re.S).groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if master not in masters:
            raise Failure("no LEF for %s (%s)" % (master, name))
        if not place:
            raise Failure("%s is not placed" % name)
        width = round(masters[master]["width"] * units)
        height = round(masters[master]["height"] * units)
        orient = place.group(3)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        components[name] = {"master": master, "orient": orient, "box": (x, y, x + width, y + height)}

    ports = {}
    for statement in statements(text, "PINS"):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            ports[statement.split()[1]] = (int(place.group(1)), int(place.group(2)))

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, 1)[0])
        for instance, pin in nets[name]:
            if instance == "PIN" and pin not in ports:
                raise Failure("port %s is not placed" % pin)
            if instance != "PIN" and instance not in components:
                raise Failure("net %s joins %s, which is not a component" % (name, instance))
    return units, components, ports, nets


def doubled_centre(box):
    # twice the centre keeps it in whole database units, so a cell centred on an edge counts
    return (box[0] + box[2], box[1] + box[3])


def facing(component, masters):
    # the edge that the macro's pins face once placed
    edges = masters[component["master"]]["edges"]
    if len(edges) != 1:
        return None
    edge = next(iter(edges))
    if component["orient"] in ("S", "FS"):
        edge = {"south": "north", "north": "south"}[edge]
    return edge


def find_channels(components, masters):
    macros = {name: c for name, c in components.items() if re.match(MACRO_MASTER, c["master"])}
    if not macros:
        raise Failure("no macro of master RM_IHPSG13_*")

    channels = []
    for label, prefix in COLUMNS:
        column = sorted(((name, c) for name, c in macros.items()
                         if name.startswith(prefix + ".") or name.startswith(prefix + "/")),
                        key=lambda item: -item[1]["box"][1])
        if not column:
            raise Failure("no %s column (macros %s.*)" % (label, prefix))
        x0 = min(c["box"][0] for _, c in column)
        x1 = max(c["box"][2] for _, c in column)

        # a channel lies below every macro that faces south and above the next one, facing north
        found = []
        for (upper_name, upper), (lower_name, lower) in zip(column, column[1:]):
            if facing(upper, masters) == "south" and facing(lower, masters) == "north":
                found.append((lower["box"][3], upper["box"][1], upper_name, lower_name))
        if len(found) != 2:
            raise Failure("%s column: %d face-to-face macro pairs, expected 2 (channels A and B)" %
                          (label, len(found)))
        for letter, (y0, y1, upper_name, lower_name) in zip("AB", found):
            if y1 <= y0:
                raise Failure("%s channel %s: macros %s and %s overlap" % (label, letter, upper_name, lower_name))
            channels.append({"name": "%s %s" % (label, letter), "column": (x0, x1),
                             "box": (x0, y0, x1, y1), "macros": (upper_name, lower_name)})
    return channels


def count(channel, units, components, ports, nets):
    x0, y0, x1, y1 = channel["box"]
    column_x0, column_x1 = channel["column"]
    reach = round(REACH_UM * units)

    def inside(box, margin):
        x, y = doubled_centre(box)
        return 2 * x0 <= x <= 2 * x1 and 2 * (y0 - margin) <= y <= 2 * (y1 + margin)

    cells = [name for name, c in components.items()
             if not re.match(MACRO_MASTER, c["master"]) and inside(c["box"], 0)]
    area = sum((components[name]["box"][2] - components[name]["box"][0]) *
               (components[name]["box"][3] - components[name]["box"][1]) for name in cells) / units ** 2

    # macros within reach of the channel, which are the pair that faces it
    near = set()
    for name, c in components.items():
        box = c["box"]
        if re.match(MACRO_MASTER, c["master"]) and box[0] < x1 and box[2] > x0 and \
                box[1] <= y1 + reach and box[3] >= y0 - reach:
            near.add(name)

    crossings = 0
    for terms in nets.values():
        joined = False
        outside = False
        for instance, pin in terms:
            if instance == "PIN":
                x = 2 * ports[pin][0]
            else:
                component = components[instance]
                x = doubled_centre(component["box"])[0]
                if instance in near or (not re.match(MACRO_MASTER, component["master"]) and
                                        inside(component["box"], reach)):
                    joined = True
            if x < 2 * column_x0 or x > 2 * column_x1:
                outside = True
        if joined and outside:
            crossings += 1
    return len(cells), area, crossings


def main():
    parser = argparse.ArgumentParser(
        description="Cell area and crossing nets of the four macro column channels of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEFs (default: the kit's standard cells and SRAMs)")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or kit_lefs())
        if not masters:
            raise Failure("no cell sizes in the LEFs")
        units, components, ports, nets = read_def(args.def_file, masters)
        channels = find_channels(components, masters)
    except (Failure, OSError) as error:
        print("channel_counts: %s: %s" % (args.def_file, error), file=sys.stderr)
        return 1

    print("channels of %s" % args.def_file)
    print(DEFINITION.format(reach=REACH_UM))
    print()
    print("%-16s  %-18s  %-18s  %6s  %11s  %9s" % ("channel", "x (um)", "y (um)", "cells", "area (um2)", "crossings"))
    for channel in channels:
        cells, area, crossings = count(channel, units, components, ports, nets)
        x0, y0, x1, y1 = (edge / units for edge in channel["box"])
        print("%-16s  %-18s  %-18s  %6d  %11s  %9d" % (
            channel["name"], "%.2f to %.2f" % (x0, x1), "%.2f to %.2f" % (y0, y1),
            cells, "{:,.0f}".format(area), crossings))
    print()
    for channel in channels:
        print("%s: between %s and %s" % (channel["name"], *(name.replace("\\", "") for name in channel["macros"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
