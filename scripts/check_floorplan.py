#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = ("west", "east", "south", "north")
CLOCK_PORTS = {"clk_core": "clk_core", "clk_reg": "clk_reg"}
CHAINS = 8
REGISTER_CHAIN = 7
MIN_CHANNEL_UM = 200.0
MIN_OPENING_UM = 30.0
UTILIZATION_MAX = 70.0
ASPECT_TOLERANCE = 0.05
# spare cells for metal-only changes: spare_rRRcCC_KIND_N, on tie nets spare_rRRcCC_low_K
SPARE_CELL = r"^(spare_r\d{2}c\d{2})_(\w+)_(\d+)$"
SPARE_MIX = {"inv_2": 2, "buf_2": 1, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "o21ai_1": 1,
             "mux2_1": 1, "xor2_1": 1, "sdfrbpq_1": 1, "tielo": 4}
SPARE_TIE = "tielo"
SPARE_TIE_FANOUT = 8
SPARE_REACH_UM = 200.0
# clock wires: a north-south run can't cross a macro, and a macro within this
# of the core edge closes the strip beside it too
DETOUR_LIMIT_UM = 100.0
EDGE_REACH_UM = 25.0
# a macro's clock pin reaches this far into its edge
PIN_DEPTH_UM = 1.0
TREE_CELL = r"sg13g2_(buf|inv|dlygate)"
CLOCK_GATE = r"sg13g2_s?lgcp"


class Failure(Exception):
    pass


# A variant's file includes the block's own settings from beside it and then overrides some.
INCLUDE_BESIDE = r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$"


def read_settings(path, settings=None):
    text = open(path).read().replace("\\\n", " ")
    settings = {} if settings is None else settings
    for line in text.splitlines():
        beside = re.match(INCLUDE_BESIDE, line)
        if beside:
            read_settings(os.path.join(os.path.dirname(path), beside.group(1)), settings)
            continue
        if re.match(r"\s*-?include\b", line):
            raise SystemExit("check_floorplan: cannot follow '%s' in %s" % (line.strip(), path))
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    layers = []
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)\s+TYPE\s+(\w+)", text, re.M):
            if match.group(2) == "ROUTING":
                layers.append(match.group(1))
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT",
                                      use.group(1) if use else "SIGNAL")
                shapes[pin.group(1)] = [tuple(map(float, rect)) for rect in re.findall(
                    r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))]
            masters[macro.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins, "shapes": shapes}
    return layers, masters


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        rows.append((float(match.group(2)) / units, float(match.group(3)) / units,
                     int(match.group(4)), int(match.group(5)), float(match.group(6)) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = {"layers": layer, "use": use.group(1) if use else "SIGNAL",
                      "x": float(place.group(1)) / units if place else None,
                      "y": float(place.group(2)) / units if place else None}
    nets = {}
    net_use = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, 1)[0])
        use = re.search(r"\+ USE (\w+)", statement)
        net_use[name] = use.group(1) if use else "SIGNAL"
        routed = re.findall(r"(?:ROUTED|NEW) (\S+)", statement)
        if routed:
            nets[name + " routing"] = routed
    special = {}
    for statement in statements(text, "SPECIALNETS"):
        special[statement.split()[1]] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    blockages = re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.S)
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": {k: v for k, v in nets.items() if not k.endswith(" routing")},
            "routing": {k[:-8]: v for k, v in nets.items() if k.endswith(" routing")},
            "net_use": net_use,
            "special": special, "blockages": blockages}


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(master):
    # the edge that every signal pin of a macro touches in R0
    edges = set()
    for name, (direction, use) in master["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in master["shapes"][name]:
            if y0 <= 0.01:
                edges.add("south")
            elif y1 >= master["height"] - 0.01:
                edges.add("north")
            elif x0 <= 0.01:
                edges.add("west")
            else:
                edges.add("east")
    return edges


class Checker:
    def __init__(self, design, settings, layers, masters):
        self.design = design
        self.settings = settings
        self.layers = layers
        self.masters = masters
        self.results = []
        components = design["components"]
        self.macros = {n: c for n, c in components.items()
                       if masters[c["master"]]["class"] == "BLOCK"}
        self.cells = {n: c for n, c in components.items()
                      if masters[c["master"]]["class"] != "BLOCK"}
        self.boxes = {n: box_of(c, masters[c["master"]]) for n, c in components.items()
                      if c["x"] is not None}
        row_boxes = [(x, y, x + count * step, y + masters_site_height(masters))
                     for x, y, count, _, step in design["rows"]]
        every = row_boxes + [self.boxes[n] for n in self.macros]
        self.core = (min(b[0] for b in every), min(b[1] for b in every),
                     max(b[2] for b in every), max(b[3] for b in every))
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, terminals in design["nets"].items():
            for owner, pin in terminals:
                self.pin_net[(owner, pin)] = net

    def record(self, name, ok, detail):
        self.results.append((name, ok, detail))

    def run(self, name, function):
        try:
            function()
        except Failure as error:
            self.record(name, False, str(error))
        except (KeyError, ValueError, TypeError, AttributeError, IndexError) as error:
            self.record(name, False, "could not be evaluated: %r" % (error,))

    # outline and utilization
    def check_outline(self):
        x0, y0, x1, y1 = self.core
        width, height = x1 - x0, y1 - y0
        area = width * height
        used = 0.0
        macro_area = 0.0
        for name, component in self.design["components"].items():
            master = self.masters[component["master"]]
            if master["class"] in ("BLOCK", "CORE") and not re.search(
                    r"fill|decap|tap", component["master"]):
                used += master["width"] * master["height"]
                if master["class"] == "BLOCK":
                    macro_area += master["width"] * master["height"]
        utilization = 100.0 * used / area
        density = 100.0 * (used - macro_area) / (area - macro_area)
        target = float(self.settings["CORE_UTILIZATION"])
        aspect = float(self.settings["CORE_ASPECT_RATIO"])
        detail = "core %.2f x %.2f um, utilization %.1f%% (start %.0f%%, most %.0f%%), cells %.1f%% of the core outside the macros" % (
            width, height, utilization, target, UTILIZATION_MAX, density)
        if not target - 0.5 <= utilization <= UTILIZATION_MAX:
            raise Failure(detail)
        if abs(height / width - aspect) > ASPECT_TOLERANCE * aspect:
            raise Failure("core height over width %.3f, set %.3f" % (height / width, aspect))
        self.record("outline", True, detail)

    # macros
    def check_macros(self):
        problems = []
        x0, y0, x1, y1 = self.core
        for name, component in sorted(self.macros.items()):
            master = self.masters[component["master"]]
            box = self.boxes[name]
            if component["status"] != "FIXED":
                problems.append("%s is %s" % (name, component["status"]))
            if component["orient"] not in ("N", "FS"):
                problems.append("%s is in %s, not R0 or MX" % (name, component["orient"]))
                continue
            if box[0] < x0 - 0.01 or box[1] < y0 - 0.01 or box[2] > x1 + 0.01 or box[3] > y1 + 0.01:
                problems.append("%s lies outside the core" % name)
            edges = pin_edge(master)
            if edges != {"south"}:
                problems.append("%s has pins on %s in its LEF" % (name, sorted(edges)))
                continue
            facing = "south" if component["orient"] == "N" else "north"
            room = self.room_in_front(name, box, facing)
            if room < MIN_CHANNEL_UM:
                problems.append("%s faces %s with %.1f um of room" % (name, facing, room))
            for other, other_box in self.boxes.items():
                if other in self.macros and other < name and overlap(box, other_box):
                    problems.append("%s overlaps %s" % (name, other))
        if len(self.macros) != 10:
            problems.append("%d macros, not 10" % len(self.macros))
        if problems:
            raise Failure("; ".join(problems))
        self.record("macros", True, "%d macros in R0 or MX, each facing a channel of %.0f um or more"
                    % (len(self.macros), MIN_CHANNEL_UM))

    def room_in_front(self, name, box, facing):
        x0, y0, x1, y1 = self.core
        limit = y0 if facing == "south" else y1
        for other in self.macros:
            other_box = self.boxes[other]
            if other == name or other_box[2] <= box[0] or other_box[0] >= box[2]:
                continue
            if facing == "south" and other_box[3] <= box[1]:
                limit = max(limit, other_box[3])
            if facing == "north" and other_box[1] >= box[3]:
                limit = min(limit, other_box[1])
        return box[1] - limit if facing == "south" else limit - box[3]

    def check_openings(self):
        # every horizontal line through the core keeps an opening between macros
        halo_x, halo_y = map(float, self.settings["MACRO_PLACE_HALO"].split())
        x0, y0, x1, y1 = self.core
        levels = sorted({b for n in self.macros for b in (self.boxes[n][1], self.boxes[n][3])})
        narrowest = x1 - x0
        for low, high in zip(levels, levels[1:]):
            y = (low + high) / 2
            spans = sorted((self.boxes[n][0] - halo_x, self.boxes[n][2] + halo_x)
                           for n in self.macros if self.boxes[n][1] < y < self.boxes[n][3])
            edge, widest = x0, 0.0
            for start, end in spans:
                widest = max(widest, start - edge)
                edge = max(edge, end)
            widest = max(widest, x1 - edge)
            narrowest = min(narrowest, widest)
        if narrowest < MIN_OPENING_UM:
            raise Failure("a macro row leaves only %.1f um open across the core" % narrowest)
        self.record("openings", True, "no macro row spans the core (narrowest opening %.1f um)"
                    % narrowest)

    def check_keep_outs(self):
        halo_x, halo_y = map(float, self.settings["MACRO_PLACE_HALO"].split())
        intruders = []
        for name in self.cells:
            box = self.boxes.get(name)
            if box is None:
                intruders.append("%s is not placed" % name)
                continue
            for macro in self.macros:
                m = self.boxes[macro]
                grown = (m[0] - halo_x + 0.01, m[1] - halo_y + 0.01,
                         m[2] + halo_x - 0.01, m[3] + halo_y - 0.01)
                if overlap(box, grown):
                    intruders.append("%s within the keep-out of %s" % (name, macro))
        if intruders:
            raise Failure("%d cells: %s" % (len(intruders), "; ".join(intruders[:5])))
        self.record("keep-outs", True, "no cell within %.0f x %.0f um of a macro" % (halo_x, halo_y))

    # ports
    def side_of(self, pin):
        x0, y0, x1, y1 = self.design["die"]
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                     "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        return side if distances[side] < 1.0 else None

    def macro_named(self, pattern):
        found = [n for n in self.macros if re.search(pattern, n)]
        if len(found) != 1:
            raise Failure("%d macros match %s" % (len(found), pattern))
        return self.boxes[found[0]]

    def channel(self, unit, upper, lower):
        top = self.macro_named(r"^%s[./].*bank\\?\[%d\\?\]" % (unit, upper))[1]
        bottom = self.macro_named(r"^%s[./].*bank\\?\[%d\\?\]" % (unit, lower))[3]
        return bottom, top

    def check_ports(self):
        fb_a = self.channel("u_fb", 0, 1)
        cube = [self.channel("u_cube", 0, 1), self.channel("u_cube", 2, 3)]
        groups = [
            (r"^(smp_|clk_core$|rst_core_n$)", "west", [fb_a]),
            (r"^(rpt_|reg_|clk_reg$|rst_reg_n$)", "east", cube),
            (r"^(scan_|test_mode$)", "south", None),
        ]
        problems = []
        count = 0
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            rule = [g for g in groups if re.search(g[0], name)]
            if not rule:
                problems.append("%s belongs to no edge" % name)
                continue
            _, side, spans = rule[0]
            if pin["x"] is None:
                problems.append("%s is not placed" % name)
                continue
            if self.side_of(pin) != side:
                problems.append("%s is on the %s edge, not %s" % (name, self.side_of(pin), side))
            elif spans and not any(low <= pin["y"] <= high for low, high in spans):
                problems.append("%s at y %.1f lies outside its channel" % (name, pin["y"]))
        if problems:
            raise Failure("; ".join(problems[:8]) + (" and %d more" % (len(problems) - 8)
                                                      if len(problems) > 8 else ""))
        self.record("ports", True, "%d ports on their edges and within their channels" % count)

    # layers
    def check_layers(self):
        order = self.layers
        top = order.index("Metal5")
        problems = []
        for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if order.index(self.settings[key]) > top:
                problems.append("%s is %s" % (key, self.settings[key]))
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                if pin["use"] in ("POWER", "GROUND"):
                    if layer != "TopMetal1":
                        problems.append("supply pin %s on %s" % (name, layer))
                elif order.index(layer) > top:
                    problems.append("pin %s on %s" % (name, layer))
        for net, layers in self.design["routing"].items():
            above = [l for l in layers if l in order and order.index(l) > top]
            if above:
                problems.append("net %s routed on %s" % (net, above[0]))
        for net, layers in self.design["special"].items():
            if "TopMetal2" in layers:
                problems.append("supply net %s uses TopMetal2" % net)
        supply = [n for n, p in self.design["pins"].items() if p["use"] in ("POWER", "GROUND")]
        if not supply:
            problems.append("no supply pins")
        if problems:
            raise Failure("; ".join(problems[:8]))
        self.record("layers", True, "signals within Metal1 to Metal5, supply pins on TopMetal1, "
                    "TopMetal2 unused")

    # scan
    def output_pin(self, master):
        return [p for p, (d, u) in self.masters[master]["pins"].items()
                if d == "OUTPUT" and u not in ("POWER", "GROUND")]

    def driver(self, net):
        for owner, pin in self.net_pins.get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("use") != "POWER":
                    return ("PIN", pin)
            elif pin in self.output_pin(self.design["components"][owner]["master"]):
                return (owner, pin)
        return None

    def is_buffer(self, owner):
        return re.match(r"sg13g2_(buf|dlygate|inv)", self.design["components"][owner]["master"])

    def inverts(self, owner):
        return self.design["components"][owner]["master"].startswith("sg13g2_inv")

    def through_buffers(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN" or not self.is_buffer(source[0]):
                return source
            net = self.pin_net.get((source[0], "A"))
        return None

    def clock_domain(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return CLOCK_PORTS.get(pin)
            master = self.design["components"][owner]["master"]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = self.pin_net.get((owner, "A"))
            elif re.match(r"sg13g2_s?lgcp", master):
                net = self.pin_net.get((owner, "CLK"))
            else:
                return None
        return None

    def functional_loads(self, net, seen=None):
        # loads other than scan inputs and scan outputs with their test_mode
        # gates, looking through buffers
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        loads = []
        for owner, pin in self.net_pins.get(net, []):
            if owner == "PIN":
                if not pin.startswith("scan_out"):
                    loads.append((owner, pin))
            elif pin == "A" and self.is_buffer(owner):
                out = self.output_pin(self.design["components"][owner]["master"])
                loads.extend(self.functional_loads(self.pin_net.get((owner, out[0])), seen))
            elif pin in ("A", "B") and self.test_gate(owner, pin):
                continue
            elif pin != "SCD" and self.masters[self.design["components"][owner]["master"]][
                    "pins"].get(pin, ("OUTPUT",))[0] == "INPUT":
                loads.append((owner, pin))
        return loads

    def test_gate(self, owner, pin):
        # an AND gate whose other input comes from test_mode
        if not self.design["components"][owner]["master"].startswith("sg13g2_and2"):
            return False
        other = self.pin_net.get((owner, "B" if pin == "A" else "A"))
        return self.through_buffers(other) == ("PIN", "test_mode")

    def scan_next(self, net):
        # the scan inputs and scan outputs that a net reaches through buffers,
        # inverters and a test_mode gate, with the inversions on the way and
        # whether the gate was passed
        reached = []
        stack, seen = [(net, 0, False)], set()
        while stack:
            current, inversions, gated = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in self.net_pins.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    reached.append(("PIN", pin, inversions, gated))
                elif owner == "PIN":
                    continue
                elif pin == "SCD":
                    reached.append((owner, pin, inversions, gated))
                elif pin == "A" and self.is_buffer(owner):
                    out = self.output_pin(self.design["components"][owner]["master"])
                    stack.append((self.pin_net.get((owner, out[0])),
                                  inversions + (1 if self.inverts(owner) else 0), gated))
                elif pin in ("A", "B") and self.test_gate(owner, pin):
                    stack.append((self.pin_net.get((owner, "X")), inversions, True))
        return reached

    def is_open(self, owner, pin):
        net = self.pin_net.get((owner, pin))
        return net is None or all(t == (owner, pin) for t in self.net_pins.get(net, []))

    def is_spare_flop(self, name):
        # a spare flop stands in a spare cluster with its output open; one
        # that a change has taken into use counts as a design flop
        return bool(re.match(SPARE_CELL, name)) and self.is_open(name, "Q")

    def scan_flops(self):
        # the design's scan flops and the spare flops left out of them
        flops, spares = [], []
        for name, component in self.cells.items():
            if "SCD" in self.masters[component["master"]]["pins"]:
                (spares if self.is_spare_flop(name) else flops).append(name)
        return flops, spares

    def check_chains(self, unstitched_ok):
        flops, spares = self.scan_flops()
        plain = [n for n, c in self.cells.items()
                 if re.match(r"sg13g2_dfrbp", c["master"])]
        if plain:
            raise Failure("%d flops have no scan twin, such as %s" % (len(plain), plain[0]))
        if not any((f, "SCD") in self.pin_net for f in flops):
            if unstitched_ok:
                self.record("chains", True, "%d scan flops, chains not stitched yet, %d spare flops "
                            "left out" % (len(flops), len(spares)))
                return
            raise Failure("chains are not stitched")
        domain = {f: self.clock_domain(f) for f in flops}
        orphans = [f for f, d in domain.items() if d is None]
        if orphans:
            raise Failure("%d flops clocked by neither clock port, such as %s"
                          % (len(orphans), orphans[0]))

        # synchronizer first stages and their second stages
        second = {}
        for flop in flops:
            source = self.through_buffers(self.pin_net.get((flop, "D")))
            constant = source is None or (source[0] != "PIN" and re.match(
                r"sg13g2_tie", self.design["components"][source[0]]["master"]))
            crossing = (source is not None and source[0] in domain
                        and domain[source[0]] != domain[flop])
            if not (constant or crossing):
                continue
            loads = self.functional_loads(self.pin_net.get((flop, "Q")))
            if len(loads) == 1 and loads[0][1] == "D" and domain.get(loads[0][0]) == domain[flop]:
                second[flop] = loads[0][0]

        problems = []
        chained = {}
        for index in range(CHAINS):
            chain = []
            net = self.pin_net.get(("PIN", "scan_in[%d]" % index))
            while True:
                reached = self.scan_next(net)
                if len(reached) != 1:
                    problems.append("chain %d forks or breaks after %d flops (%s)"
                                    % (index, len(chain), reached[:3]))
                    break
                owner, pin, inversions, gated = reached[0]
                if inversions % 2:
                    problems.append("chain %d is inverted ahead of %s" % (index, owner if owner != "PIN" else pin))
                if owner == "PIN":
                    if pin != "scan_out[%d]" % index:
                        problems.append("chain %d ends on %s" % (index, pin))
                    if not gated:
                        problems.append("%s is not held low outside test mode" % pin)
                    break
                if gated:
                    problems.append("chain %d passes the test_mode gate ahead of %s" % (index, owner))
                if owner in chained:
                    problems.append("%s lies in chains %d and %d" % (owner, chained[owner], index))
                    break
                chained[owner] = index
                chain.append(owner)
                net = self.pin_net.get((owner, "Q"))
            if not chain:
                problems.append("chain %d is empty" % index)
                continue
            wanted = "clk_reg" if index == REGISTER_CHAIN else "clk_core"
            wrong = [f for f in chain if domain[f] != wanted]
            if wrong:
                problems.append("chain %d holds %d flops off %s, such as %s"
                                % (index, len(wrong), wanted, wrong[0]))
            if chain[-1] in second:
                problems.append("chain %d ends on synchronizer stage %s" % (index, chain[-1]))
            for position, flop in enumerate(chain[:-1]):
                if flop in second and chain[position + 1] != second[flop]:
                    problems.append("%s is not followed by its second stage %s"
                                    % (flop, second[flop]))
        missing = [f for f in flops if f not in chained]
        if missing:
            problems.append("%d flops in no chain, such as %s" % (len(missing), missing[0]))
        if problems:
            raise Failure("; ".join(problems[:8]))
        self.record("chains", True, "%d chains over %d flops, %d synchronizer pairs kept together, "
                    "%d spare flops left out" % (CHAINS, len(flops), len(second), len(spares)))

    # spare cells
    def clock_nets(self):
        # the nets declared as clocks and those that the clock ports reach
        # through buffers, inverters and clock gates
        nets = {n for n, use in self.design["net_use"].items() if use == "CLOCK"}
        stack = [self.pin_net.get(("PIN", port)) for port in CLOCK_PORTS]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.net_pins.get(net, []):
                if owner == "PIN":
                    continue
                master = self.design["components"][owner]["master"]
                if (pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master)) or (
                        pin == "CLK" and re.match(r"sg13g2_s?lgcp", master)):
                    stack.extend(self.pin_net.get((owner, out)) for out in self.output_pin(master))
        return nets | seen

    def scan_nets(self):
        # the nets of the scan paths, from the scan inputs on through scan
        # pins, buffers, inverters and the test_mode gates
        stack = [self.pin_net.get(("PIN", pin)) for pin in self.design["pins"]
                 if re.match(r"scan_in\[", pin)]
        nets = set()
        while stack:
            net = stack.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            for owner, pin in self.net_pins.get(net, []):
                if owner == "PIN":
                    continue
                elif pin == "SCD":
                    stack.append(self.pin_net.get((owner, "Q")))
                elif pin == "A" and self.is_buffer(owner):
                    out = self.output_pin(self.design["components"][owner]["master"])
                    stack.append(self.pin_net.get((owner, out[0])))
                elif pin in ("A", "B") and self.test_gate(owner, pin):
                    stack.append(self.pin_net.get((owner, "X")))
        return nets

    def check_spares(self):
        clusters = {}
        problems = []
        area = 0.0
        for name, component in sorted(self.cells.items()):
            match = re.match(SPARE_CELL, name)
            if not match:
                continue
            cluster, kind, _ = match.groups()
            clusters.setdefault(cluster, []).append(name)
            master = self.masters[component["master"]]
            area += master["width"] * master["height"]
            if component["master"] != "sg13g2_" + kind:
                problems.append("%s is a %s" % (name, component["master"]))
            if component["x"] is None:
                problems.append("%s is not placed" % name)
        if not clusters:
            raise Failure("no spare clusters")

        clock = self.clock_nets()
        scan = self.scan_nets()
        for cluster, members in sorted(clusters.items()):
            wanted = {"%s_%s_%d" % (cluster, kind, index)
                      for kind, count in SPARE_MIX.items() for index in range(count)}
            missing = sorted(wanted - set(members))
            extra = sorted(set(members) - wanted)
            if missing:
                problems.append("%s lacks %s" % (cluster, ", ".join(missing)))
            if extra:
                problems.append("%s has %s beyond the mix" % (cluster, ", ".join(extra)))
            for name in members:
                master = self.design["components"][name]["master"]
                tie = master == "sg13g2_" + SPARE_TIE
                for pin, (direction, use) in sorted(self.masters[master]["pins"].items()):
                    if use in ("POWER", "GROUND"):
                        continue
                    net = self.pin_net.get((name, pin))
                    if net in clock:
                        problems.append("%s %s is on clock net %s" % (name, pin, net))
                    if net in scan:
                        problems.append("%s %s is on scan net %s" % (name, pin, net))
                    if tie:
                        continue
                    if direction == "OUTPUT" and not self.is_open(name, pin):
                        problems.append("%s %s drives net %s" % (name, pin, net))
                    elif direction != "OUTPUT" and net is None:
                        problems.append("%s %s is on no net" % (name, pin))
                    elif direction != "OUTPUT":
                        low = re.match(r"^%s_low_(\d+)$" % re.escape(cluster), net)
                        if not low or self.driver(net) != ("%s_%s_%s" % (cluster, SPARE_TIE, low.group(1)),
                                                           "L_LO"):
                            problems.append("%s %s is on %s, no tie net of %s" % (name, pin, net, cluster))
            # each tie net: its own tie cell alone drives it, and at most eight
            # inputs of the cluster's gates and flop load it
            for name in members:
                match = re.match(r"^%s_%s_(\d+)$" % (re.escape(cluster), SPARE_TIE), name)
                if not match:
                    continue
                net = "%s_low_%s" % (cluster, match.group(1))
                terminals = self.net_pins.get(net)
                if terminals is None:
                    problems.append("%s has no net %s" % (name, net))
                    continue
                ports = [pin for owner, pin in terminals if owner == "PIN"]
                owners = [(owner, pin, self.design["components"][owner]["master"])
                          for owner, pin in terminals if owner != "PIN"]
                drivers = [(owner, pin) for owner, pin, master in owners if pin in self.output_pin(master)]
                loads = [(owner, pin) for owner, pin, master in owners if pin not in self.output_pin(master)
                         and owner in members and master != "sg13g2_" + SPARE_TIE]
                foreign = [(owner, pin) for owner, pin, _ in owners
                           if (owner, pin) not in drivers + loads]
                if ports:
                    problems.append("net %s reaches port %s" % (net, ports[0]))
                if drivers != [(name, "L_LO")]:
                    problems.append("net %s is driven by %s, not by %s alone"
                                    % (net, " ".join("%s/%s" % t for t in drivers) or "nothing", name))
                if foreign:
                    problems.append("net %s of %s loads %s/%s" % ((net, cluster) + foreign[0]))
                loads += foreign
                if len(loads) > SPARE_TIE_FANOUT:
                    problems.append("net %s has %d loads, more than %d"
                                    % (net, len(loads), SPARE_TIE_FANOUT))

        # every design cell within reach of a cluster
        centres = []
        for cluster, members in sorted(clusters.items()):
            placed = [self.design["components"][n] for n in members
                      if self.design["components"][n]["x"] is not None]
            if placed:
                centres.append((cluster, sum(c["x"] for c in placed) / len(placed),
                                sum(c["y"] for c in placed) / len(placed)))
        if not centres:
            raise Failure("no spare cluster is placed")
        farthest, far = 0.0, []
        design = 0
        for name, component in self.cells.items():
            if (re.match(SPARE_CELL, name) or component["x"] is None
                    or self.masters[component["master"]]["class"] != "CORE"
                    or re.search(r"fill|tap", component["master"])):
                continue
            design += 1
            distance = min(abs(component["x"] - x) + abs(component["y"] - y) for _, x, y in centres)
            farthest = max(farthest, distance)
            if distance > SPARE_REACH_UM:
                far.append((distance, name))
        if far:
            distance, name = max(far)
            problems.append("%d design cells lie farther than %.0f um from every cluster, %s by %.1f um"
                            % (len(far), SPARE_REACH_UM, name, distance))
        if not design:
            problems.append("no design cells")
        if problems:
            raise Failure("; ".join(problems[:8]) + (" and %d more" % (len(problems) - 8)
                                                      if len(problems) > 8 else ""))
        cells = sum(len(members) for members in clusters.values())
        self.record("spares", True, "%d clusters of the mix, %d spare cells, %.1f um2, inputs tied "
                    "within their cluster, outputs open; every design cell within %.1f um of a cluster "
                    "(most %.0f)" % (len(clusters), cells, area, farthest, SPARE_REACH_UM))

    # clock loads across a macro from their driver
    def detour_boxes(self):
        x0, y0, x1, y1 = self.core
        boxes = []
        for name in self.macros:
            b = self.boxes[name]
            boxes.append((x0 if b[0] - x0 <= EDGE_REACH_UM else b[0], y0 if b[1] - y0 <= EDGE_REACH_UM else b[1],
                          x1 if x1 - b[2] <= EDGE_REACH_UM else b[2], y1 if y1 - b[3] <= EDGE_REACH_UM else b[3]))
        return boxes

    def detour(self, boxes, a, b):
        # extra wire that a run between a and b needs to clear every macro,
        # north-south by the nearest open column and east-west by the nearest
        # open row
        turned = [(box[1], box[0], box[3], box[2]) for box in boxes]
        return max(self.column_detour(boxes, a, b, self.core[0], self.core[2]),
                   self.column_detour(turned, a[::-1], b[::-1], self.core[1], self.core[3]))

    def column_detour(self, boxes, a, b, start, end):
        low, high = min(a[1], b[1]), max(a[1], b[1])
        left, right = min(a[0], b[0]), max(a[0], b[0])
        columns = [left, right] + [edge for box in boxes for edge in (box[0] - 0.001, box[2] + 0.001)]
        best = None
        for x in columns:
            if x < start or x > end:
                continue
            if any(box[0] < x < box[2] and box[1] + PIN_DEPTH_UM < high and box[3] - PIN_DEPTH_UM > low
                   for box in boxes):
                continue
            extra = 2 * (left - x) if x < left else (2 * (x - right) if x > right else 0.0)
            best = extra if best is None else min(best, extra)
        return float("inf") if best is None else best

    def terminal_xy(self, owner, pin):
        component = self.design["components"][owner]
        master = self.masters[component["master"]]
        box = self.boxes[owner]
        if master["class"] != "BLOCK" or not master["shapes"].get(pin):
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        x0, y0, x1, y1 = master["shapes"][pin][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if component["orient"] == "FS":
            y = master["height"] - y
        return (box[0] + x, box[1] + y)

    def unit_below(self, owner, seen=None):
        # the unit of the registers and memories that a clock load reaches
        seen = set() if seen is None else seen
        if owner in seen:
            return []
        seen.add(owner)
        master = self.design["components"][owner]["master"]
        if re.match(TREE_CELL, master) or re.match(CLOCK_GATE, master):
            units = []
            for out in self.output_pin(master):
                for load, _ in self.net_pins.get(self.pin_net.get((owner, out)), []):
                    if load != "PIN" and load != owner:
                        units += self.unit_below(load, seen)
            return units
        return [re.split(r"[./]", owner)[0]]

    def check_clock_detours(self):
        boxes = self.detour_boxes()
        stack = [self.pin_net.get(("PIN", "clk_core"))]
        nets, seen = [], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            nets.append(net)
            for owner, pin in self.net_pins.get(net, []):
                if owner == "PIN":
                    continue
                master = self.design["components"][owner]["master"]
                if (pin == "A" and re.match(TREE_CELL, master)) or (pin == "CLK" and re.match(CLOCK_GATE, master)):
                    stack.extend(self.pin_net.get((owner, out)) for out in self.output_pin(master))
        loads = 0
        across = []
        for net in nets:
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                continue
            start = self.terminal_xy(*source)
            for owner, pin in self.net_pins.get(net, []):
                if owner == "PIN" or (owner, pin) == source:
                    continue
                loads += 1
                extra = self.detour(boxes, start, self.terminal_xy(owner, pin))
                if extra > DETOUR_LIMIT_UM:
                    across.append((extra, owner, pin, source[0]))
        if not loads:
            raise Failure("no clk_core load behind a gate or tree cell")
        if across:
            units = {}
            for _, owner, _, _ in across:
                below = self.unit_below(owner)
                unit = max(set(below), key=below.count) if below else owner
                units[unit] = units.get(unit, 0) + 1
            worst = "; ".join("%s/%s %.0f um from %s" % (owner, pin, extra, driver)
                              for extra, owner, pin, driver in sorted(across, reverse=True)[:5])
            raise Failure("%d clk_core loads lie across a macro from their driver (%s), worst %s" % (
                len(across), ", ".join("%s %d" % item for item in sorted(units.items())), worst))
        self.record("clock-detours", True, "no clk_core load of %d behind %d gate and tree nets lies "
                    "across a macro from its driver (limit %.0f um of detour)" % (
                        loads, len([n for n in nets if self.driver(n) and self.driver(n)[0] != "PIN"]),
                        DETOUR_LIMIT_UM))


def masters_site_height(masters):
    return min(m["height"] for m in masters.values() if m["class"] == "CORE" and m["height"] > 0)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow settings to the floorplan and scan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="flow settings (config.mk, or a variant that includes it)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unstitched", action="store_true",
                        help="accept scan flops whose chains are not stitched yet")
    parser.add_argument("--only", action="append", help="run only this rule")
    args = parser.parse_args()

    layers, masters = read_lef(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        print("FAIL read: no LEF for %s" % ", ".join(missing))
        print("0 passed, 1 failed")
        return 1
    checker = Checker(design, read_settings(args.config), layers, masters)
    rules = [("outline", checker.check_outline), ("macros", checker.check_macros),
             ("openings", checker.check_openings), ("keep-outs", checker.check_keep_outs),
             ("ports", checker.check_ports), ("layers", checker.check_layers),
             ("chains", lambda: checker.check_chains(args.unstitched)), ("spares", checker.check_spares),
             ("clock-detours", checker.check_clock_detours)]
    unknown = sorted(set(args.only or []) - {name for name, _ in rules})
    if unknown:
        print("FAIL read: no rule %s" % ", ".join(unknown))
        print("0 passed, 1 failed")
        return 1
    for name, function in rules:
        if not args.only or name in args.only:
            checker.run(name, function)

    for name, ok, detail in checker.results:
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    failed = sum(1 for _, ok, _ in checker.results if not ok)
    print("%d passed, %d failed" % (len(checker.results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
