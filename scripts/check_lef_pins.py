#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import check_results

# DEF orientations as maps of a shape's corner about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_lef(path, units):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Unreadable("%s holds %d macros, expected one" % (path, len(macros)))
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable("%s: no SIZE" % path)
    origin = re.search(r"^\s*ORIGIN\s+([\d.\-]+)\s+([\d.\-]+)\s*;", body, re.M)
    offset = (to_units(origin.group(1), units), to_units(origin.group(2), units)) if origin else (0, 0)

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    x0, y0, x1, y1 = (to_units(word, units) for word in words[1:])
                    shapes.append((layer, box(x0 + offset[0], y0 + offset[1], x1 + offset[0], y1 + offset[1])))
                elif words[0] != "CLASS":
                    raise Unreadable("%s: pin %s: '%s' is not read" % (path, pin, " ".join(words)))
        if not shapes:
            raise Unreadable("%s: pin %s has no port shape" % (path, pin))
        pins[pin] = {"direction": direction.group(1) if direction else "INOUT",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    width, height = to_units(size.group(1), units), to_units(size.group(2), units)
    return name, (width, height), pins


def to_units(word, units):
    return int(round(float(word) * units))


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (design and units and die and section):
        raise Unreadable("%s: no DESIGN, UNITS, rectangular DIEAREA or PINS" % path)
    lower = (int(die.group(1)), int(die.group(2)))
    upper = (int(die.group(3)), int(die.group(4)))

    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable("%s: pin statement '%s' is not read" % (path, " ".join(words[:6])))
        pins[words[1]] = read_def_pin(path, words[1], words[2:], lower)
    if len(pins) != int(section.group(1)):
        raise Unreadable("%s: PINS gives %s pins, %d read" % (path, section.group(1), len(pins)))
    return design.group(1), int(units.group(1)), (upper[0] - lower[0], upper[1] - lower[1]), pins


def read_def_pin(path, name, words, lower):
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
    ports = [[[], None]]
    index = 0
    while index < len(words):
        word = words[index]
        if word != "+":
            raise Unreadable("%s: pin %s: '%s' is not read" % (path, name, word))
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] == "+" and words[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 3
            corners = words[index:index + 8]
            if [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                raise Unreadable("%s: pin %s: layer %s has no rectangle" % (path, name, layer))
            ports[-1][0].append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable("%s: pin %s: no location" % (path, name))
            ports[-1][1] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        else:
            raise Unreadable("%s: pin %s: '+ %s' is not read" % (path, name, key))

    for rects, place in ports:
        if not place:
            raise Unreadable("%s: pin %s has a port without a location" % (path, name))
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in rects:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin["shapes"].append((layer, box(ax + x - lower[0], ay + y - lower[1],
                                             bx + x - lower[0], by + y - lower[1])))
    if not pin["shapes"]:
        raise Unreadable("%s: pin %s has no shape" % (path, name))
    return pin


def read_gds(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable("%s has %d top cells, expected one" % (path, len(tops)))
    return tops[0].name, tops[0].dbbox()


def edges(shapes, size):
    width, height = size
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0:
            found.add("west")
        if x1 >= width:
            found.add("east")
        if y0 <= 0:
            found.add("south")
        if y1 >= height:
            found.add("north")
    return found or {"inside"}


def compare(lef, layout, check):
    common = sorted(set(lef) & set(layout))
    differ = [pin for pin in common if check(lef[pin], layout[pin])]
    if differ:
        shown = ", ".join("%s (LEF %s, DEF %s)" % (pin, *check(lef[pin], layout[pin])) for pin in differ[:6])
        return False, "%d pins differ: %s%s" % (len(differ), shown, " ..." if len(differ) > 6 else "")
    return True, "%d pins agree" % len(common)


def attribute(key):
    def check(lef_pin, def_pin):
        if lef_pin[key] != def_pin[key]:
            return lef_pin[key], def_pin[key]
        return None
    return check


def main():
    parser = argparse.ArgumentParser(
        description="Compares a block's LEF abstract with its final DEF and GDS.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    try:
        design, units, die, layout_pins = read_def(args.def_file)
        macro, size, lef_pins = read_lef(args.lef, units)
        top, bounds = read_gds(args.gds)
    except (Unreadable, OSError) as error:
        print("FAIL read: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results = []
    names = {macro, design, top}
    results.append(("cell", len(names) == 1, "LEF %s, DEF %s, GDS %s" % (macro, design, top)))

    gds_size = (int(round(bounds.width() * units)), int(round(bounds.height() * units)))
    gds_origin = (int(round(bounds.left * units)), int(round(bounds.bottom * units)))
    size_ok = size == die == gds_size and gds_origin == (0, 0)
    results.append(("size", size_ok, "LEF %.3f x %.3f um, DEF die %.3f x %.3f um, GDS top cell %.3f x %.3f um at (%.3f, %.3f)" % (
        size[0] / units, size[1] / units, die[0] / units, die[1] / units,
        gds_size[0] / units, gds_size[1] / units, gds_origin[0] / units, gds_origin[1] / units)))

    missing = sorted(set(layout_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(layout_pins))
    detail = "%d pins in both" % len(set(lef_pins) & set(layout_pins))
    if missing:
        detail += ", not in the LEF: %s" % ", ".join(missing[:8])
    if extra:
        detail += ", not in the DEF: %s" % ", ".join(extra[:8])
    results.append(("names", not missing and not extra, detail))

    results.append(("directions", *compare(lef_pins, layout_pins, attribute("direction"))))
    results.append(("uses", *compare(lef_pins, layout_pins, attribute("use"))))

    def layers(lef_pin, def_pin):
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, _ in def_pin["shapes"]})
        return ("/".join(lef_layers), "/".join(def_layers)) if lef_layers != def_layers else None
    results.append(("layers", *compare(lef_pins, layout_pins, layers)))

    def sides(lef_pin, def_pin):
        lef_sides = sorted(edges(lef_pin["shapes"], size))
        def_sides = sorted(edges(def_pin["shapes"], die))
        return ("/".join(lef_sides), "/".join(def_sides)) if lef_sides != def_sides else None
    results.append(("edges", *compare(lef_pins, layout_pins, sides)))

    def positions(lef_pin, def_pin):
        lef_shapes = collections.Counter(lef_pin["shapes"])
        def_shapes = collections.Counter(def_pin["shapes"])
        if lef_shapes == def_shapes:
            return None
        first = lambda shapes: ("%d shapes, first %s %s" % (
            sum(shapes.values()), min(shapes)[0], tuple(value / units for value in min(shapes)[1])))
        return first(lef_shapes - def_shapes or lef_shapes), first(def_shapes - lef_shapes or def_shapes)
    results.append(("positions", *compare(lef_pins, layout_pins, positions)))

    return check_results.report(results)


if __name__ == "__main__":
    sys.exit(main())
