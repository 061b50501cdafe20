#!/usr/bin/env python3
import argparse
import collections
import fractions
import re
import sys

MACRO_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SUPPLY_USES = ("POWER", "GROUND")

# statements that say nothing about where the block connects
LEF_MACRO_IGNORED = ("FOREIGN", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK")
LEF_PIN_IGNORED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                   "GROUNDSENSITIVITY", "PROPERTY")
DEF_PIN_IGNORED = ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL")


class Unreadable(Exception):
    pass


def number(word, where):
    try:
        return fractions.Fraction(word)
    except ValueError:
        raise Unreadable("%s: '%s' is not a number" % (where, word))


def show(value):
    text = "%.4f" % value
    return text.rstrip("0").rstrip(".")


def show_shape(shape):
    layer, kind, values = shape
    return "%s %s (%s)" % (layer, kind, " ".join(show(value) for value in values))


def rect(values):
    x0, y0, x1, y1 = values
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def polygon(values):
    # start at the lowest corner, so the same outline written from another corner compares equal
    points = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]
    start = points.index(min(points))
    return tuple(value for point in points[start:] + points[:start] for value in point)


# hand-off LEF

def read_lef(path):
    text = re.sub(r"#.*", "", open(path).read())
    macros = re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise Unreadable("%s holds %d closed macros, expected one" % (path, len(macros)))
    name, body = macros[0]
    macro = {"name": name, "origin": None, "symmetry": None, "class": None, "size": None, "pins": {}}
    statements = lef_statements(path, body)
    for words in statements:
        keyword = words[0]
        if keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(words[1:]))
        elif keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (number(words[1], path), number(words[2], path))
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number(words[1], path), number(words[3], path))
        elif keyword == "PIN" and len(words) == 2:
            macro["pins"][words[1]] = read_lef_pin(path, words[1], statements)
        elif keyword == "OBS":
            skip_to_end(path, "OBS", statements)
        elif keyword not in LEF_MACRO_IGNORED:
            raise Unreadable("%s: macro %s: '%s' is not read" % (path, name, " ".join(words[:6])))
    if not macro["size"]:
        raise Unreadable("%s: macro %s has no SIZE" % (path, name))
    return macro


def lef_statements(path, body):
    # PIN, PORT, OBS and END lines carry no semicolon
    current = []
    for line in body.split("\n"):
        words = line.replace(";", " ; ").split()
        if not current and words[:1] in (["PIN"], ["PORT"], ["OBS"], ["END"]) and ";" not in words:
            yield words
            continue
        for word in words:
            if word != ";":
                current.append(word)
            elif current:
                yield current
                current = []
    if current:
        raise Unreadable("%s: ends inside '%s'" % (path, " ".join(current[:6])))


def skip_to_end(path, block, statements):
    for words in statements:
        if words == ["END"]:
            return
    raise Unreadable("%s: %s is not closed" % (path, block))


def read_lef_pin(path, name, statements):
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": collections.Counter()}
    where = "%s: pin %s" % (path, name)
    for words in statements:
        keyword = words[0]
        if words == ["END", name]:
            if not pin["shapes"]:
                raise Unreadable("%s has no port shape" % where)
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            read_lef_port(where, statements, pin["shapes"])
        elif keyword not in LEF_PIN_IGNORED and not keyword.startswith("ANTENNA"):
            raise Unreadable("%s: '%s' is not read" % (where, " ".join(words[:6])))
    raise Unreadable("%s is not closed" % where)


def read_lef_port(where, statements, shapes):
    layer = None
    for words in statements:
        keyword = words[0]
        if words == ["END"]:
            return
        values = words[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "CLASS":
            continue
        elif keyword == "RECT" and layer and len(values) == 4:
            shapes[(layer, "RECT", rect([number(value, where) for value in values]))] += 1
        elif keyword == "POLYGON" and layer and len(values) >= 6 and len(values) % 2 == 0:
            shapes[(layer, "POLYGON", polygon([number(value, where) for value in values]))] += 1
        elif keyword == "VIA" and len(values) == 3:
            shapes[(values[2], "VIA", tuple(number(value, where) for value in values[:2]))] += 1
        else:
            raise Unreadable("%s: '%s' is not read" % (where, " ".join(words[:6])))
    raise Unreadable("%s: PORT is not closed" % where)


# final DEF

def def_section(path, text, name):
    found = re.search(r"^%s (\d+) ;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not found:
        raise Unreadable("%s: no closed %s section" % (path, name))
    statements = []
    for statement in found.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable("%s: %s statement '%s' is not read" % (path, name, " ".join(words[:6])))
        statements.append(words)
    if len(statements) != int(found.group(1)):
        raise Unreadable("%s: %s gives %s, %d read" % (path, name, found.group(1), len(statements)))
    return statements


def read_def(path, masters):
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable("%s: no END DESIGN, the file is cut short" % path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not (units and die):
        raise Unreadable("%s: no UNITS DISTANCE MICRONS or DIEAREA" % path)
    units = int(units.group(1))
    corners = [fractions.Fraction(int(value), units) for value in re.findall(r"-?\d+", die.group(1))]
    area = rect(corners) if len(corners) == 4 else polygon(corners)

    pins = {}
    for words in def_section(path, text, "PINS"):
        pins[words[1]] = read_def_pin(path, words[1], words[2:], units)

    macros = {}
    for words in def_section(path, text, "COMPONENTS"):
        if words[2] in masters:
            macros[words[1]] = read_def_macro(path, words, units)
    return {"units": units, "area": area, "pins": pins, "macros": macros}


def def_points(where, words, index, units):
    points = []
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise Unreadable("%s: point '%s' is not read" % (where, " ".join(words[index:index + 4])))
        points += [fractions.Fraction(int(words[index + 1]), units),
                   fractions.Fraction(int(words[index + 2]), units)]
        index += 4
    return points, index


def read_def_pin(path, name, words, units):
    where = "%s: pin %s" % (path, name)
    try:
        return parse_def_pin(where, words, units)
    except (IndexError, ValueError):
        raise Unreadable("%s: '%s' is not read" % (where, " ".join(words[:12])))


def parse_def_pin(where, words, units):
    pin = {"direction": "INOUT", "use": "SIGNAL", "special": False}
    ports = [[collections.Counter(), None]]
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise Unreadable("%s: '%s' is not read" % (where, words[index]))
        key = words[index + 1]
        if key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key in DEF_PIN_IGNORED:
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key.startswith("ANTENNA"):
            index += 3
            if words[index:index + 1] == ["LAYER"]:
                index += 2
        elif key == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([collections.Counter(), None])
            index += 2
        elif key in ("LAYER", "POLYGON", "VIA"):
            name = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") or \
                    (words[index] == "+" and words[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH")):
                index += 3 if words[index] == "+" else 2
            points, index = def_points(where, words, index, units)
            if key == "LAYER" and len(points) == 4:
                ports[-1][0][(name, "RECT", rect(points))] += 1
            elif key == "POLYGON" and len(points) >= 6:
                ports[-1][0][(name, "POLYGON", polygon(points))] += 1
            elif key == "VIA" and len(points) == 2:
                ports[-1][0][(name, "VIA", tuple(points))] += 1
            else:
                raise Unreadable("%s: %s %s has %d coordinates" % (where, key, name, len(points)))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, end = def_points(where, words, index + 2, units)
            if len(points) != 2:
                raise Unreadable("%s: no location" % where)
            ports[-1][1] = (key, tuple(points), words[end])
            index = end + 1
        else:
            raise Unreadable("%s: '+ %s' is not read" % (where, key))

    for shapes, place in ports:
        if not shapes or not place:
            raise Unreadable("%s has a port without a shape or a location" % where)
    pin["ports"] = collections.Counter((place, tuple(sorted(shapes.elements()))) for shapes, place in ports)
    return pin


def read_def_macro(path, words, units):
    statement = " ".join(words)
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if placed:
        location = (fractions.Fraction(int(placed.group(2)), units), fractions.Fraction(int(placed.group(3)), units))
        return {"master": words[2], "status": placed.group(1), "location": location,
                "orientation": placed.group(4)}
    if re.search(r"\+ UNPLACED", statement):
        return {"master": words[2], "status": "UNPLACED", "location": None, "orientation": None}
    raise Unreadable("%s: component %s has no placement" % (path, words[1]))


# comparison

def compare_shapes(differences, what, reference, candidate):
    for shape in sorted(reference - candidate):
        differences.append("%s: shape %s missing" % (what, show_shape(shape)))
    for shape in sorted(candidate - reference):
        differences.append("%s: shape %s not in the reference" % (what, show_shape(shape)))


def compare_names(differences, what, reference, candidate):
    for name in sorted(set(reference) - set(candidate)):
        differences.append("%s %s: missing" % (what, name))
    for name in sorted(set(candidate) - set(reference)):
        differences.append("%s %s: not in the reference" % (what, name))
    return sorted(set(reference) & set(candidate))


def compare_value(differences, what, reference, candidate):
    if reference != candidate:
        differences.append("%s %s, reference %s" % (what, candidate, reference))


def show_point(point):
    return "(%s)" % " ".join(show(value) for value in point) if point else "none"


def compare_lef(reference, candidate):
    differences = []
    compare_value(differences, "lef block name:", reference["name"], candidate["name"])
    compare_value(differences, "lef size:", " x ".join(show(value) for value in reference["size"]) + " um",
                  " x ".join(show(value) for value in candidate["size"]) + " um")
    compare_value(differences, "lef origin:", show_point(reference["origin"]), show_point(candidate["origin"]))
    compare_value(differences, "lef class:", reference["class"], candidate["class"])
    compare_value(differences, "lef symmetry:", reference["symmetry"], candidate["symmetry"])

    pins = compare_names(differences, "lef pin", reference["pins"], candidate["pins"])
    for name in pins:
        old, new = reference["pins"][name], candidate["pins"][name]
        compare_value(differences, "lef pin %s: direction" % name, old["direction"], new["direction"])
        compare_value(differences, "lef pin %s: use" % name, old["use"], new["use"])
        compare_shapes(differences, "lef pin %s" % name, old["shapes"], new["shapes"])
    return differences


def show_port(port):
    (status, location, orientation), shapes = port
    return "%s %s with %s" % (show_point(location), orientation,
                              ", ".join(show_shape(shape) for shape in shapes))


# A pin's status word (PLACED or FIXED) says only whether a tool may move it, so pins
# are compared by place, orientation and shapes, and a different status is noted.
def without_status(ports):
    placed = collections.Counter()
    for (place, shapes), count in ports.items():
        placed[((None,) + tuple(place[1:]), shapes)] += count
    return placed


def compare_def(reference, candidate, notes):
    differences = []
    area = lambda values: show_point(values[:2]) + " " + show_point(values[2:]) + " um"
    compare_value(differences, "def diearea:", area(reference["area"]), area(candidate["area"]))

    pins = compare_names(differences, "def pin", reference["pins"], candidate["pins"])
    for name in pins:
        old, new = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use", "special"):
            compare_value(differences, "def pin %s: %s" % (name, key), old[key], new[key])
        old_status = sorted(place[0] for place, _ in old["ports"])
        new_status = sorted(place[0] for place, _ in new["ports"])
        if old_status != new_status:
            notes["status"] = notes.get("status", 0) + 1
        old_ports, new_ports = without_status(old["ports"]), without_status(new["ports"])
        if old_ports == new_ports:
            continue
        if len(old_ports) == len(new_ports) == 1:
            (old_place, old_shapes), = old_ports
            (new_place, new_shapes), = new_ports
            compare_value(differences, "def pin %s: placement" % name,
                          "%s %s" % (show_point(old_place[1]), old_place[2]),
                          "%s %s" % (show_point(new_place[1]), new_place[2]))
            compare_shapes(differences, "def pin %s" % name,
                           collections.Counter(old_shapes), collections.Counter(new_shapes))
            continue
        for port in sorted(old_ports - new_ports):
            differences.append("def pin %s: port %s missing" % (name, show_port(port)))
        for port in sorted(new_ports - old_ports):
            differences.append("def pin %s: port %s not in the reference" % (name, show_port(port)))

    macros = compare_names(differences, "def macro", reference["macros"], candidate["macros"])
    for name in macros:
        old, new = reference["macros"][name], candidate["macros"][name]
        compare_value(differences, "def macro %s: master" % name, old["master"], new["master"])
        compare_value(differences, "def macro %s: status" % name, old["status"], new["status"])
        compare_value(differences, "def macro %s: location" % name,
                      show_point(old["location"]), show_point(new["location"]))
        compare_value(differences, "def macro %s: orientation" % name, old["orientation"], new["orientation"])
    return differences


def summary(lef, candidate, layout, masters):
    shapes = sum(sum(pin["shapes"].values()) for pin in lef["pins"].values())
    supply = [name for name, pin in sorted(lef["pins"].items()) if pin["use"] in SUPPLY_USES]
    layers = collections.Counter(shape[0] for name in supply for shape in lef["pins"][name]["shapes"].elements())
    equal = all(name in candidate["pins"] and candidate["pins"][name]["shapes"] == lef["pins"][name]["shapes"]
                for name in supply)
    def_shapes = sum(len(shapes) * count for pin in layout["pins"].values()
                     for (_, shapes), count in pin["ports"].items())
    kinds = collections.Counter(macro["master"] for macro in layout["macros"].values())
    lines = [
        "compared lef: block %s, size %s x %s um, class %s, %d pins, %d pin shapes" % (
            lef["name"], show(lef["size"][0]), show(lef["size"][1]), lef["class"], len(lef["pins"]), shapes),
        "compared lef supply: pins %s, %d supply shapes (%s), %s" % (
            ", ".join(supply) or "none", sum(layers.values()),
            ", ".join("%d on %s" % (count, layer) for layer, count in sorted(layers.items())) or "none",
            "equal" if equal else "not equal"),
        "compared def: die area %s, %d pins, %d pin shapes, %d macros (%s)" % (
            show_point(layout["area"][:2]) + " " + show_point(layout["area"][2:]) + " um",
            len(layout["pins"]), def_shapes, len(layout["macros"]),
            ", ".join("%d %s" % (kinds[master], master) for master in masters)),
    ]
    empty = []
    if not lef["pins"] or not layout["pins"]:
        empty.append("no pins")
    if not layers:
        empty.append("no supply shapes")
    if not layout["macros"]:
        empty.append("no macros")
    empty += ["no instance of %s" % master for master in masters if not kinds[master]]
    return lines, empty


def main():
    parser = argparse.ArgumentParser(
        description="Compares a candidate layout's hand-off LEF and final DEF with a reference layout's.")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--lef", required=True, help="candidate hand-off LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="candidate final DEF")
    parser.add_argument("--macro-master", action="append",
                        help="master of the macros to compare, once each (default: %s)" % ", ".join(MACRO_MASTERS))
    args = parser.parse_args()
    masters = args.macro_master or MACRO_MASTERS

    try:
        reference_lef = read_lef(args.reference_lef)
        candidate_lef = read_lef(args.lef)
        reference_def = read_def(args.reference_def, masters)
        candidate_def = read_def(args.def_file, masters)
    except (Unreadable, OSError) as error:
        print("check_dropin: FAIL read: %s" % error)
        print("check_dropin: the check did not run")
        print("check_dropin: FAIL")
        return 2

    notes = {}
    differences = compare_lef(reference_lef, candidate_lef) + compare_def(reference_def, candidate_def, notes)
    for difference in differences:
        print("check_dropin: FAIL %s" % difference)
    if notes.get("status"):
        print("check_dropin: note: %d pins have another status word (PLACED or FIXED) than in the reference"
              % notes["status"])

    lines, empty = summary(reference_lef, candidate_lef, reference_def, masters)
    print("check_dropin: reference %s and %s" % (args.reference_lef, args.reference_def))
    print("check_dropin: candidate %s and %s" % (args.lef, args.def_file))
    for line in lines:
        print("check_dropin: %s" % line)
    for problem in empty:
        print("check_dropin: FAIL reference: %s to compare" % problem)
    if differences or empty:
        print("check_dropin: %d differences" % len(differences))
        print("check_dropin: FAIL")
        return 1
    print("check_dropin: all equal")
    print("check_dropin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
