#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import heapq
import re
import sys
import time

from liberty_check import InputError, Table, model_cell, parse_liberty, unquote

BITS = 136
EDGE_LIMIT_UM = 150.0
WIRE_LIMIT_UM = 300.0
PIN_TOLERANCE_UM = 0.1
CLOCK = "clk_fab"
BANK = re.compile(r"^u_crossing\.stage([12])\[(\d+)\](?:\$\S*)?$")
INPUT_PORT = re.compile(r"^cross_in\[(\d+)\]$")
OUTPUT_PORT = re.compile(r"^cross_out\[(\d+)\]$")
REPEATERS = ("sg13g2_buf_*", "sg13g2_dlygate*", "sg13g2_dlyb*")
SCAN_FLOPS = ("sg13g2_sdf*",)
SCAN_DATA_PIN = "SCD"
SCAN_OUT_PINS = "scan_out[[]*[]]"
ANTENNA_CELLS = ("sg13g2_antennanp",)
MOST_REPEATERS = 64
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1,
                  "FREQUENCY": 1, "ORIGINAL": 1, "XTALK": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def connection_name(connection):
    return f"pin {connection[1]}" if connection[0] == "PIN" else f"{plain_name(connection[0])}/{connection[1]}"


# LEF AND CELL LIBERTY
def read_lef(path):
    sizes = {}
    shapes = {}
    with open(path) as handle:
        owner = pin = layer = None
        origin = (0.0, 0.0)
        in_port = False
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and owner is None)):
                owner, pin, in_port, origin = words[1], None, False, (0.0, 0.0)
                if words[0] == "MACRO":
                    shapes[owner] = {}
            elif owner and words[0] == "END" and len(words) >= 2 and words[1] == owner:
                owner = pin = None
            elif owner and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[owner] = (float(words[1]), float(words[3]))
            elif owner and len(words) >= 3 and words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif owner in shapes and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                shapes[owner][pin] = []
            elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif pin and words[0] == "PORT":
                in_port, layer = True, None
            elif in_port and words[0] == "END":
                in_port = False
            elif in_port and words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise InputError(f"{path}: unparsed pin shape of {owner}/{pin}: {line.strip()!r}")
                x1, y1, x2, y2 = (float(value) for value in values)
                shapes[owner][pin].append((layer, min(x1, x2) - origin[0], min(y1, y2) - origin[1],
                                           max(x1, x2) - origin[0], max(y1, y2) - origin[1]))
            elif in_port and words[0] in ("POLYGON", "VIA"):
                shapes[owner][pin].append((words[0], None, None, None, None))
    if not sizes:
        raise InputError(f"{path}: no SITE or MACRO sizes")
    return sizes, shapes


# Routing layers in order, and the two routing layers of every via of the technology LEF.
def read_vias(path):
    layers = []
    cuts = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        cuts[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    if not layers or not cuts:
        raise InputError(f"{path}: no routing layers or no vias")
    return layers, cuts


# The kit's cell Liberty continues strings over lines, which the model reader does not take, so
# only cell, pin and direction statements are scanned here.
def read_pin_directions(path):
    directions = {}
    cell = pin = None
    group = re.compile(r"^\s*(cell|pin|pg_pin|bus|bundle)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    with open(path) as handle:
        for line in handle:
            found = group.match(line)
            if found:
                kind, name = found.groups()
                if kind == "cell":
                    cell, pin = name, None
                    directions[cell] = {}
                else:
                    pin = name if kind == "pin" else None
                continue
            found = direction.match(line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    if not directions:
        raise InputError(f"{path}: no cells")
    return directions


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*(?:;|$)", line)
            if found:
                settings[found.group(1)] = float(found.group(2))
    return settings


def read_output_load(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_load\s+(-?[\d.]+)\s+\[(?:all_outputs|get_ports\s+\{?cross_out\S*?\}?)\]", line)
            if found:
                return float(found.group(1))
    raise InputError(f"{path}: no set_load on the outputs")


# DEF
def def_section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise InputError(f"{path}: no {name} section")
    statements = [s.strip() for s in found.group(2).split(";") if s.strip()]
    for statement in statements:
        if not statement.startswith("-"):
            raise InputError(f"{path}: unparsed text in {name}: {statement[:60]!r}")
    if len(statements) != int(found.group(1)):
        raise InputError(f"{path}: {name} declares {found.group(1)} items and holds {len(statements)}")
    return statements


# Shapes of every port of a pin, each box turned by the port's orientation about its placement
# point. A port without a placement or a shape other than a box reads as None.
def port_shapes(statement):
    shapes = []
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        boxes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not place or place.group(3) not in ORIENTS or not boxes or re.search(r"\+\s*(?:POLYGON|VIA)\b", port):
            return None
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in boxes:
            x1, y1, x2, y2 = (int(value) for value in corners)
            points = [turn(orient, px, py) for px, py in ((x1, y1), (x2, y2))]
            shapes.append((layer, x + min(p[0] for p in points), y + min(p[1] for p in points),
                           x + max(p[0] for p in points), y + max(p[1] for p in points)))
    return shapes


# Point of a shape turned about the origin, as DEF orientations turn it.
def turn(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not found:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    design["unit"] = int(found.group(1))
    found = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not found:
        raise InputError(f"{path}: no DIEAREA rectangle")
    design["die"] = tuple(int(v) for v in found.groups())
    design["rows"] = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if len(design["rows"]) != len(re.findall(r"^ROW\s", text, re.M)):
        raise InputError(f"{path}: unparsed ROW statements")
    if not design["rows"]:
        raise InputError(f"{path}: no rows")
    design["regions"] = {}
    if re.search(r"^REGIONS\s", text, re.M):
        for statement in def_section(text, "REGIONS", path):
            name = statement.split()[1]
            design["regions"][name] = [tuple(int(v) for v in box) for box in
                                       re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]

    components = {}
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split(None, 3)
        if len(words) < 3:
            raise InputError(f"{path}: unparsed component {statement[:60]!r}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        region = re.search(r"\+\s*REGION\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else ("UNPLACED" if "UNPLACED" in statement else None),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_section(text, "PINS", path):
        name = statement.split()[1]
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "shapes": port_shapes(statement),
        }
    design["pins"] = pins

    design["vias"] = {}
    if re.search(r"^VIAS\s", text, re.M):
        for statement in def_section(text, "VIAS", path):
            name = statement.split()[1]
            stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            design["vias"][name] = (list(stack.groups()) if stack else
                                    re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))

    # Connections of every net, and the wiring text kept for the nets on the paths.
    nets = {}
    wiring = {}
    owner = {}
    for statement in def_section(text, "NETS", path):
        head = re.match(r"-\s+(\S+)", statement)
        name = head.group(1)
        position = head.end()
        connections = []
        while True:
            found = CONNECTION.match(statement, position)
            if not found:
                break
            connections.append((found.group(1), found.group(2)))
            position = found.end()
        rest = statement[position:].strip()
        if rest and not rest.startswith("+"):
            raise InputError(f"{path}: unparsed connection in net {plain_name(name)}: {rest[:40]!r}")
        if name in nets:
            raise InputError(f"{path}: net {plain_name(name)} given twice")
        nets[name] = connections
        wiring[name] = rest
        for connection in connections:
            if connection in owner:
                raise InputError(f"{path}: {plain_name(connection[0])}/{connection[1]} on nets "
                                 f"{plain_name(owner[connection])} and {plain_name(name)}")
            owner[connection] = name
    design["nets"] = nets
    design["wiring"] = wiring
    design["owner"] = owner
    return design


# Segments and vias of a net's regular wiring, in DEF units. Each via joins the routing layer
# the wire is on to the other routing layer of its stack, where the wire goes on. Patches (RECT)
# add no length and join nothing.
def read_wiring(design, net, stacks):
    tokens = re.findall(r"[()]|[^\s()]+", design["wiring"][net])
    where = f"{design['path']}: net {plain_name(net)}"
    position = 0
    segments = []
    vias = []
    wired = False

    def number(token):
        try:
            return int(token)
        except ValueError:
            raise InputError(f"{where}: unreadable coordinate {token!r}")

    def point(previous):
        nonlocal position
        values = []
        position += 1
        while position < len(tokens) and tokens[position] != ")":
            values.append(tokens[position])
            position += 1
        position += 1
        if len(values) not in (2, 3):
            raise InputError(f"{where}: point with {len(values)} values")
        if previous is None and "*" in values[:2]:
            raise InputError(f"{where}: first point of a wire repeats a coordinate")
        x = previous[0] if values[0] == "*" else number(values[0])
        y = previous[1] if values[1] == "*" else number(values[1])
        return x, y

    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise InputError(f"{where}: unparsed {tokens[position]!r}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in NET_ATTRIBUTES:
            position += NET_ATTRIBUTES[keyword]
            continue
        if keyword == "PROPERTY":
            while position < len(tokens) and tokens[position] != "+":
                position += 1
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER"):
            raise InputError(f"{where}: {keyword} is not read")
        wired = True

        # One wire a pass: layer, optional taper or style, then points, vias and patches.
        while True:
            if position >= len(tokens):
                raise InputError(f"{where}: wire without a layer")
            layer = tokens[position]
            position += 1
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                position += 1 if tokens[position] == "TAPER" else 2
            previous = None
            via_allowed = False
            while position < len(tokens) and tokens[position] not in ("+", "NEW"):
                token = tokens[position]
                if token == "(":
                    current = point(previous)
                    if previous is not None:
                        if current[0] != previous[0] and current[1] != previous[1]:
                            raise InputError(f"{where}: segment {previous} to {current} is not Manhattan")
                        segments.append((layer, previous, current))
                    previous = current
                    via_allowed = True
                elif token == "MASK":
                    position += 2
                elif token == "RECT":
                    position += 1
                    if position >= len(tokens) or tokens[position] != "(":
                        raise InputError(f"{where}: RECT without its box")
                    position += 6
                elif token == "VIRTUAL":
                    position += 1
                    if previous is None or position >= len(tokens) or tokens[position] != "(":
                        raise InputError(f"{where}: VIRTUAL point out of place")
                    previous = point(previous)
                elif via_allowed and token not in ORIENTS:
                    if token not in stacks:
                        raise InputError(f"{where}: via {token} is defined neither in the DEF nor in the LEF")
                    if stacks[token] is None:
                        raise InputError(f"{where}: via {token} does not join two routing layers")
                    if layer not in stacks[token]:
                        raise InputError(f"{where}: via {token} at {previous} does not reach {layer}")
                    other = stacks[token][1] if layer == stacks[token][0] else stacks[token][0]
                    vias.append((layer, other, previous))
                    layer = other
                    position += 1
                    if position < len(tokens) and tokens[position] in ORIENTS:
                        position += 1
                    via_allowed = False
                else:
                    raise InputError(f"{where}: unparsed {token!r} in the wiring")
            if previous is None:
                raise InputError(f"{where}: wire without points")
            if position < len(tokens) and tokens[position] == "NEW":
                position += 1
                continue
            break
    if not wired:
        raise InputError(f"{where}: no routing")
    return segments, vias


def whole_length(segments):
    return sum(abs(end[0] - start[0]) + abs(end[1] - start[1]) for _, start, end in segments)


# Graph of a net's wiring with nodes (layer, x, y). Points and via ends at equal coordinates on
# a layer are one node, and a wire may end on the side of another, so every segment is cut at
# each node of its layer that lies on it.
def route_graph(segments, vias):
    nodes = set()
    for layer, start, end in segments:
        nodes.add((layer, *start))
        nodes.add((layer, *end))
    for lower, upper, (x, y) in vias:
        nodes.add((lower, x, y))
        nodes.add((upper, x, y))
    columns = {}
    lines = {}
    for layer, x, y in nodes:
        columns.setdefault((layer, x), []).append(y)
        lines.setdefault((layer, y), []).append(x)
    edges = {node: [] for node in nodes}

    def join(first, second, length):
        edges[first].append((second, length))
        edges[second].append((first, length))

    for layer, (x1, y1), (x2, y2) in segments:
        if x1 == x2 and y1 == y2:
            continue
        if x1 == x2:
            low, high = sorted((y1, y2))
            stops = sorted(y for y in columns[(layer, x1)] if low <= y <= high)
            for first, second in zip(stops, stops[1:]):
                join((layer, x1, first), (layer, x1, second), second - first)
        else:
            low, high = sorted((x1, x2))
            stops = sorted(x for x in lines[(layer, y1)] if low <= x <= high)
            for first, second in zip(stops, stops[1:]):
                join((layer, first, y1), (layer, second, y1), second - first)
    for lower, upper, (x, y) in vias:
        join((lower, x, y), (upper, x, y), 0)
    return edges


def box_distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


# Nodes on a pin's shapes, or failing that the nearest node on the pin's layers within the
# tolerance, since an access point may sit just off a narrow shape.
def pin_nodes(edges, shapes, tolerance):
    touching = [node for node in edges
                if any(node[0] == shape[0] and box_distance(shape[1:], node[1], node[2]) == 0 for shape in shapes)]
    if touching:
        return touching, 0
    nearest = None
    for node in edges:
        for shape in shapes:
            if node[0] == shape[0]:
                distance = box_distance(shape[1:], node[1], node[2])
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, node)
    if nearest is None or nearest[0] > tolerance:
        return [], nearest[0] if nearest else None
    return [nearest[1]], nearest[0]


def shortest_path(edges, sources, targets):
    targets = set(targets)
    best = {node: 0 for node in sources}
    queue = [(0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        length, node = heapq.heappop(queue)
        if node in targets:
            return length
        if length > best[node]:
            continue
        for other, step in edges[node]:
            if length + step < best.get(other, length + step + 1):
                best[other] = length + step
                heapq.heappush(queue, (length + step, other))
    return None


# PATHS
class Paths:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions

    def master(self, component):
        found = self.design["components"].get(component)
        if found is None:
            raise InputError(f"{plain_name(component)} is on a net but not in COMPONENTS")
        return found["master"]

    def direction(self, connection):
        component, pin = connection
        if component == "PIN":
            found = self.design["pins"].get(pin)
            if found is None or found["direction"] is None:
                raise InputError(f"pin {pin} has no direction in PINS")
            return {"INPUT": "output", "OUTPUT": "input"}.get(found["direction"], "inout")
        master = self.master(component)
        if master not in self.directions:
            raise InputError(f"{master} of {plain_name(component)} is not in the cell Liberty")
        found = self.directions[master].get(pin)
        if found is None:
            raise InputError(f"{master} has no pin {pin} in the cell Liberty")
        return found

    def repeater_pins(self, component):
        master = self.master(component)
        if not any(fnmatch.fnmatch(master, pattern) for pattern in REPEATERS):
            return None
        pins = self.directions.get(master, {})
        inputs = [pin for pin, kind in pins.items() if kind == "input"]
        outputs = [pin for pin, kind in pins.items() if kind == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    # A diode of the antenna repair is no load of the path. A scan input or a scan_out pin, straight
    # or through repeaters that feed only those, is taken where scan branches are allowed, since a
    # chain may end on an output bank flop.
    def side_load(self, connection, scan_branches, depth=0):
        component, pin = connection
        if component == "PIN":
            return "scan" if scan_branches and fnmatch.fnmatch(pin, SCAN_OUT_PINS) else None
        master = self.master(component)
        if any(fnmatch.fnmatch(master, pattern) for pattern in ANTENNA_CELLS):
            return "antenna"
        if not scan_branches or depth > MOST_REPEATERS:
            return None
        if pin == SCAN_DATA_PIN and any(fnmatch.fnmatch(master, pattern) for pattern in SCAN_FLOPS):
            return "scan"
        pins = self.repeater_pins(component)
        if pins is None or pin != pins[0]:
            return None
        output = (component, pins[1])
        net = self.design["owner"].get(output)
        if net is None:
            return None
        loads = [c for c in self.design["nets"][net] if c != output]
        if loads and all(self.side_load(c, True, depth + 1) for c in loads):
            return "scan"
        return None

    # Followed from the sink back to its source, because every net has one driver. A scan input
    # beside the path is taken only where scan_branches is set, since the output bank's Q pins
    # also carry the scan chain.
    def trace(self, sink, source, scan_branches):
        hops = []
        repeaters = []
        branches = []
        antennas = 0
        for _ in range(MOST_REPEATERS + 1):
            net = self.design["owner"].get(sink)
            if net is None:
                raise InputError(f"{connection_name(sink)} is on no net")
            connections = self.design["nets"][net]
            drivers = [c for c in connections if self.direction(c) in ("output", "inout")]
            if len(drivers) != 1:
                raise InputError(f"net {plain_name(net)} has {len(drivers)} drivers")
            driver = drivers[0]
            for other in connections:
                if other in (sink, driver):
                    continue
                kind = self.side_load(other, scan_branches)
                if kind == "antenna":
                    antennas += 1
                    continue
                if kind == "scan":
                    branches.append(f"{plain_name(other[0])}/{other[1]}")
                    continue
                raise InputError(f"net {plain_name(net)} on the path also reaches {connection_name(other)}")
            hops.append((net, driver, sink))
            if driver == source:
                return hops, repeaters, branches, antennas
            if driver[0] == "PIN":
                raise InputError(f"path reaches pin {driver[1]}")
            pins = self.repeater_pins(driver[0])
            if pins is None or driver[1] != pins[1]:
                raise InputError(f"path reaches {plain_name(driver[0])} ({self.master(driver[0])}) "
                                 f"pin {driver[1]}")
            repeaters.append(driver[0])
            sink = (driver[0], pins[0])
        raise InputError(f"more than {MOST_REPEATERS} repeaters from {plain_name(source[0])}")


# MODEL LIBERTY
def read_views(path, output_load):
    library = parse_liberty(path)
    time_scale, load_scale, templates, pins = model_cell(library, path)

    # Zero clock and data slew, as in the flow's port tables, and the pin's own capacitance with
    # the constraints' load at the outputs.
    def value(pin, name, timing_types, edges, early=False):
        where = f"{path}: {name}"
        arcs = [timing for timing in pin.children("timing")
                if timing.attributes.get("timing_type") in timing_types
                and unquote(timing.attributes.get("related_pin", "")) == CLOCK]
        if timing_types == ("rising_edge",):
            late = [arc for arc in arcs if "sdf_cond" not in arc.attributes]
            marked = [arc for arc in arcs if "sdf_cond" in arc.attributes]
            arcs = (marked or late) if early else late
        if len(arcs) != 1:
            raise InputError(f"{where}: {len(arcs)} {'/'.join(timing_types)} arcs from {CLOCK}")
        capacitance = pin.attributes.get("capacitance")
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0}
        if capacitance is not None:
            conditions["total_output_net_capacitance"] = float(capacitance) + output_load / load_scale
        results = []
        for edge in edges:
            tables = arcs[0].children(edge)
            if len(tables) != 1:
                raise InputError(f"{where}: {len(tables)} {edge} tables in the {'/'.join(timing_types)} arc")
            results.append(Table(tables[0], templates, f"{where} {edge}").at(conditions) * time_scale)
        return results

    views = {}
    for bit in range(BITS):
        name = f"cross_in[{bit}]"
        if name not in pins:
            raise InputError(f"{path}: no pin {name}")
        setup = value(pins[name], name, ("setup_rising",), ("rise_constraint", "fall_constraint"))
        hold = value(pins[name], name, ("hold_rising",), ("rise_constraint", "fall_constraint"))
        name = f"cross_out[{bit}]"
        if name not in pins:
            raise InputError(f"{path}: no pin {name}")
        if pins[name].attributes.get("capacitance") is None:
            raise InputError(f"{path}: {name} has no capacitance")
        late = value(pins[name], name, ("rising_edge",), ("cell_rise", "cell_fall"))
        early = value(pins[name], name, ("rising_edge",), ("cell_rise", "cell_fall"), early=True)
        views[bit] = {"setup": max(setup), "hold": max(hold), "output_min": min(early), "output_max": max(late)}
    return library.name(), views


# CHECKS
class Faults:
    def __init__(self):
        self.items = []

    def add(self, group, text):
        self.items.append((group, text))

    def summary(self):
        if len(self.items) == 1:
            return f"{self.items[0][0]}: {self.items[0][1]}"
        counts = {}
        for group, _ in self.items:
            counts[group] = counts.get(group, 0) + 1
        listed = ", ".join(f"{count} {group}" for group, count in counts.items())
        return f"{len(self.items)} faults ({listed})"


def core_box(design, sizes):
    boxes = []
    for site, x, y, orient, across, up, step_x, step_y in design["rows"]:
        if site not in sizes:
            raise InputError(f"site {site} of the rows is not in the LEF")
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"row orientation {orient} is not read")
        width, height = (round(v * design["unit"]) for v in sizes[site])
        x, y, across, up, step_x, step_y = (int(v) for v in (x, y, across, up, step_x, step_y))
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def outline(design, sizes, component):
    found = design["components"][component]
    width, height = (round(v * design["unit"]) for v in sizes[found["master"]])
    if found["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return found["x"], found["y"], found["x"] + width, found["y"] + height


# Shapes of a cell pin from the LEF, turned by the component's orientation and moved so that the
# turned outline starts at the placement point, or the shapes of a block pin from the DEF.
def pin_shapes(design, sizes, shapes, connection):
    component, pin = connection
    if component == "PIN":
        found = design["pins"].get(pin)
        if found is None or not found["shapes"]:
            raise InputError(f"pin {pin} has no placed box shapes in PINS")
        return found["shapes"]
    found = design["components"][component]
    name = f"{plain_name(component)}/{pin}"
    if found["status"] not in ("PLACED", "FIXED") or found["orient"] not in ORIENTS:
        raise InputError(f"{plain_name(component)} is {found['status'] or 'without a status'}")
    boxes = shapes.get(found["master"], {}).get(pin)
    if not boxes or found["master"] not in sizes:
        raise InputError(f"{found['master']} has no shapes of pin {pin} in the LEF, for {name}")
    if any(box[1] is None for box in boxes):
        raise InputError(f"{found['master']} pin {pin} has a polygon or via shape, which is not read")
    unit = design["unit"]
    width, height = (round(v * unit) for v in sizes[found["master"]])
    corners = [turn(found["orient"], x, y) for x, y in ((0, 0), (width, height))]
    shift_x = found["x"] - min(c[0] for c in corners)
    shift_y = found["y"] - min(c[1] for c in corners)
    result = []
    for layer, *box in boxes:
        x1, y1, x2, y2 = (round(v * unit) for v in box)
        points = [turn(found["orient"], x, y) for x, y in ((x1, y1), (x2, y2))]
        result.append((layer, shift_x + min(p[0] for p in points), shift_y + min(p[1] for p in points),
                       shift_x + max(p[0] for p in points), shift_y + max(p[1] for p in points)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Placement of the crossing bus banks and the routed wire between "
                                     "them and their pins, on a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the cell LEF, for the site, cell outlines and pin shapes")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for the routing layers and vias")
    parser.add_argument("--cell-lib", required=True, help="a cell Liberty, for the pin directions")
    parser.add_argument("--settings", help="the flow's settings, whose core size must match the rows")
    parser.add_argument("--sdc", required=True, help="the functional constraints, for the output load")
    parser.add_argument("--lib-slow", required=True)
    parser.add_argument("--lib-fast", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    start = time.time()
    lines = []
    faults = Faults()

    def say(text=""):
        lines.append(text)

    def finish(status):
        lines.append(f"run time {time.time() - start:.1f} s")
        for group, text in faults.items:
            lines.append(f"FAIL {group}: {text}")
        lines.append(status)
        report = "\n".join(lines) + "\n"
        sys.stdout.write(report)
        try:
            with open(args.report, "w") as handle:
                handle.write(f"# generated by scripts/crossing_report.py from {args.def_file}\n" + report)
        except OSError as error:
            print(f"crossing: FAIL, {error}")
            return 1
        return 0 if status == "crossing: PASS" else 1

    try:
        sizes, shapes = read_lef(args.lef)
        routing_layers, tech_vias = read_vias(args.tech_lef)
        directions = read_pin_directions(args.cell_lib)
        output_load = read_output_load(args.sdc)
        design = read_def(args.def_file)
    except (InputError, OSError) as error:
        return finish(f"crossing: FAIL, {error}")
    unit = design["unit"]
    say(f"crossing bus of {args.def_file}, {len(design['components'])} components, {len(design['nets'])} nets")

    # CORE
    try:
        core = core_box(design, sizes)
    except InputError as error:
        return finish(f"crossing: FAIL, {error}")
    core_um = [v / unit for v in core]
    say(f"core ({core_um[0]:.2f}, {core_um[1]:.2f}) to ({core_um[2]:.2f}, {core_um[3]:.2f}) um "
        f"from {len(design['rows'])} rows")
    if args.settings:
        try:
            settings = read_settings(args.settings)
        except OSError as error:
            return finish(f"crossing: FAIL, {error}")
        die_um = [v / unit for v in design["die"]]
        expected = {"die_margin_x": core_um[0] - die_um[0], "die_margin_y": core_um[1] - die_um[1],
                    "core_width": core_um[2] - core_um[0], "core_height": core_um[3] - core_um[1]}
        for name, found in expected.items():
            if name not in settings:
                faults.add("core", f"{name} not set in {args.settings}")
            elif abs(settings[name] - found) > 0.005:
                faults.add("core", f"{name} {settings[name]:.2f} um in {args.settings}, {found:.2f} um in the rows")
        if not any(group == "core" for group, _ in faults.items):
            say(f"core size and margins match {args.settings}")

    # BANKS AND PORTS
    banks = {1: {}, 2: {}}
    for name, component in design["components"].items():
        found = BANK.match(plain_name(name))
        if not found:
            continue
        stage, bit = int(found.group(1)), int(found.group(2))
        if bit in banks[stage]:
            faults.add(f"stage {stage} bank", f"bit {bit} on {plain_name(banks[stage][bit])} and {plain_name(name)}")
        banks[stage][bit] = name
    for stage, bank in banks.items():
        missing = [bit for bit in range(BITS) if bit not in bank]
        extra = sorted(bit for bit in bank if bit >= BITS)
        if missing or extra or len(bank) != BITS:
            listed = ", ".join(f"u_crossing.stage{stage}[{bit}]" for bit in missing[:8])
            faults.add(f"stage {stage} bank", f"{len(bank)} flops, not {BITS}"
                       + (f", missing {listed}" if missing else "")
                       + (f", bits {extra} beyond the bus" if extra else ""))
    ports = {"in": {}, "out": {}}
    for name in design["pins"]:
        for side, pattern in (("in", INPUT_PORT), ("out", OUTPUT_PORT)):
            found = pattern.match(name)
            if found:
                ports[side][int(found.group(1))] = name
    for side, expected in (("in", "INPUT"), ("out", "OUTPUT")):
        missing = [bit for bit in range(BITS) if bit not in ports[side]]
        if missing or len(ports[side]) != BITS:
            faults.add("ports", f"{len(ports[side])} cross_{side} pins, not {BITS}"
                       + (f", missing {missing[:8]}" if missing else ""))
        for bit, name in sorted(ports[side].items()):
            pin = design["pins"][name]
            if pin["net"] is None or pin["net"] not in design["nets"]:
                faults.add("ports", f"pin {name} has no net")
            elif ("PIN", name) not in design["nets"][pin["net"]]:
                faults.add("ports", f"net {pin['net']} of pin {name} does not name the pin")
            if pin["direction"] != expected:
                faults.add("ports", f"pin {name} is {pin['direction']}, not {expected}")
            if pin["x"] is None:
                faults.add("ports", f"pin {name} is not placed")
            elif (side == "in" and pin["x"] > core[0]) or (side == "out" and pin["x"] < core[2]):
                faults.add("ports", f"pin {name} at x {pin['x'] / unit:.2f} um is not on the "
                           f"{'west' if side == 'in' else 'east'} edge")
    for side in ("in", "out"):
        placed = [design["pins"][n] for n in ports[side].values() if design["pins"][n]["y"] is not None]
        if placed:
            low, high = min(p["y"] for p in placed), max(p["y"] for p in placed)
            layers = sorted({p["layer"] or "no layer" for p in placed})
            say(f"cross_{side} pins: {len(placed)} on {', '.join(layers)}, y {low / unit:.2f} to {high / unit:.2f} um "
                f"({(low - core[1]) / (core[3] - core[1]):.3f} to {(high - core[1]) / (core[3] - core[1]):.3f} "
                f"of the core height)")

    # PLACEMENT
    rows = {bit: {"bit": bit} for bit in range(BITS)}
    worst = {}
    for stage, bank in banks.items():
        side = "west" if stage == 1 else "east"
        regions = set()
        for bit, name in sorted(bank.items()):
            component = design["components"][name]
            row = rows.setdefault(bit, {"bit": bit})
            row[f"stage{stage}_flop"] = plain_name(name)
            row[f"stage{stage}_master"] = component["master"]
            regions.add(component["region"] or "none")
            if component["status"] not in ("PLACED", "FIXED"):
                faults.add(f"stage {stage} placement", f"{plain_name(name)} is {component['status'] or 'without a status'}")
                continue
            if component["master"] not in sizes:
                faults.add(f"stage {stage} placement", f"{component['master']} of {plain_name(name)} is not in the LEF")
                continue
            box = outline(design, sizes, name)
            if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
                faults.add(f"stage {stage} placement", f"{plain_name(name)} is outside the core")
                continue
            distance = (box[2] - core[0] if stage == 1 else core[2] - box[0]) / unit
            row[f"stage{stage}_edge_um"] = f"{distance:.2f}"
            if distance > EDGE_LIMIT_UM:
                faults.add(f"stage {stage} placement", f"{plain_name(name)} extends to {distance:.2f} um from the "
                           f"{side} core edge, over {EDGE_LIMIT_UM:.0f} um")
            if stage not in worst or distance > worst[stage][0]:
                worst[stage] = (distance, plain_name(name))
        listed = ", ".join(f"region {region}" if region != "none" else "no region" for region in sorted(regions))
        if stage in worst:
            say(f"stage {stage}: {len(bank)} flops, farthest {worst[stage][0]:.2f} um from the {side} core edge "
                f"({worst[stage][1]}), limit {EDGE_LIMIT_UM:.0f} um, {listed}")
        for region in sorted(regions - {"none"}):
            for box in design["regions"].get(region, []):
                say(f"  region {region} ({box[0] / unit:.2f}, {box[1] / unit:.2f}) to "
                    f"({box[2] / unit:.2f}, {box[3] / unit:.2f}) um")

    # ROUTED WIRE
    stacks = {}
    for name, layers in list(tech_vias.items()) + list(design["vias"].items()):
        routing = [layer for layer in layers if layer in routing_layers]
        stacks[name] = tuple(routing) if len(routing) == 2 else None
    paths = Paths(design, directions)
    graphs = {}
    gaps = []

    def along(net, driver, sink):
        if net not in graphs:
            segments, vias = read_wiring(design, net, stacks)
            graphs[net] = whole_length(segments), route_graph(segments, vias)
        whole, edges = graphs[net]
        ends = []
        for connection in (driver, sink):
            nodes, gap = pin_nodes(edges, pin_shapes(design, sizes, shapes, connection), PIN_TOLERANCE_UM * unit)
            if not nodes:
                nearest = f", nearest wire point {gap / unit:.3f} um off" if gap is not None else ""
                raise InputError(f"net {plain_name(net)} has no wire on the shapes of "
                                 f"{connection_name(connection)}{nearest}")
            if gap:
                gaps.append((gap / unit, connection_name(connection)))
            ends.append(nodes)
        length = shortest_path(edges, *ends)
        if length is None:
            raise InputError(f"net {plain_name(net)}: the wire from {connection_name(driver)} does not reach "
                             f"{connection_name(sink)}")
        return length / unit, whole / unit

    wires = {"input": [], "output": [], "link": []}
    for bit in range(BITS):
        row = rows[bit]
        first, second = banks[1].get(bit), banks[2].get(bit)
        jobs = []
        if first and bit in ports["in"]:
            jobs.append(("input", (first, "D"), ("PIN", ports["in"][bit]), False))
        if second and bit in ports["out"]:
            jobs.append(("output", ("PIN", ports["out"][bit]), (second, "Q"), True))
        if first and second:
            jobs.append(("link", (second, "D"), (first, "Q"), True))
        for kind, sink, source, scan_branches in jobs:
            try:
                hops, repeaters, branches, antennas = paths.trace(sink, source, scan_branches)
                hops.reverse()
                measures = [along(*hop) for hop in hops]
            except InputError as error:
                row[f"{kind}_route_um"] = row[f"{kind}_net_um"] = "-"
                if kind == "link":
                    row["link_note"] = str(error)
                else:
                    faults.add(f"{kind} path", f"bit {bit}: {error}")
                continue
            route = sum(measure[0] for measure in measures)
            whole = sum(measure[1] for measure in measures)
            row[f"{kind}_route_um"] = f"{route:.3f}"
            row[f"{kind}_net_um"] = f"{whole:.3f}"
            row[f"{kind}_repeaters"] = " ".join(f"{plain_name(r)}:{design['components'][r]['master']}"
                                                for r in reversed(repeaters)) or "none"
            row[f"{kind}_nets_um"] = " ".join(f"{plain_name(hop[0])}:{measure[0]:.3f}/{measure[1]:.3f}"
                                              for hop, measure in zip(hops, measures))
            row[f"{kind}_antennas"] = antennas
            if kind != "input":
                row[f"{kind}_scan_branches"] = " ".join(branches) or "none"
            wires[kind].append((route, bit, whole, len(repeaters)))
            if kind != "link" and route > WIRE_LIMIT_UM:
                endpoints = (f"{ports['in'][bit]} to {plain_name(first)}/D" if kind == "input"
                             else f"{plain_name(second)}/Q to {ports['out'][bit]}")
                faults.add(f"{kind} wire", f"{endpoints}: {route:.2f} um along the route ({whole:.2f} um of whole "
                           f"nets), over {WIRE_LIMIT_UM:.0f} um")
    say()
    say(f"{'routed wire':<24} {'paths':>5} {'route um':>9} {'bit':>4} {'mean um':>8} {'nets um':>8} {'bit':>4} "
        f"{'repeaters':>9} {'limit um':>8}")
    for kind, label in (("input", "cross_in to stage 1 D"), ("output", "stage 2 Q to cross_out"),
                        ("link", "stage 1 Q to stage 2 D")):
        found = wires[kind]
        if not found:
            say(f"{label:<24} {0:>5} {'-':>9}")
            continue
        route, bit, _, _ = max(found)
        mean = sum(f[0] for f in found) / len(found)
        whole, whole_bit = max((f[2], f[1]) for f in found)
        most = max(f[3] for f in found)
        limit = f"{WIRE_LIMIT_UM:.0f}" if kind != "link" else "none"
        say(f"{label:<24} {len(found):>5} {route:>9.2f} {bit:>4} {mean:>8.2f} {whole:>8.2f} {whole_bit:>4} "
            f"{'up to ' + str(most):>9} {limit:>8}")
    untraced = [row for row in rows.values() if "link_note" in row]
    if untraced:
        say(f"stage 1 Q to stage 2 D not traced for {len(untraced)} bits, first bit {untraced[0]['bit']}: "
            f"{untraced[0]['link_note']}")
    say("Route is the shortest wire along each net's routing from the driving pin's shapes to the next pin "
        "on the path, summed over the path, so branches to scan inputs, antenna diodes and other loads are "
        "left out. Nets is the whole routed length of the same nets, for information. The limit holds for "
        "the route. Patches, vias and extension values are not counted.")
    if gaps:
        gap, name = max(gaps)
        say(f"{len(gaps)} pins reached by the nearest wire point off their shapes, at most {gap:.3f} um "
            f"({name}), tolerance {PIN_TOLERANCE_UM:.2f} um")

    # LIBERTY VIEWS
    say()
    say(f"Liberty at zero clock and data slew, outputs loaded with their pin capacitance and {output_load:.3f} pF "
        f"from {args.sdc}")
    views = {}
    for corner, path in (("slow", args.lib_slow), ("fast", args.lib_fast)):
        try:
            name, views[corner] = read_views(path, output_load)
        except (InputError, OSError) as error:
            faults.add("liberty", str(error))
            continue
        say(f"{corner}: library {name} from {path}")
    for corner, found in views.items():
        for bit, values in found.items():
            for key, value in values.items():
                rows[bit][f"{key}_{corner}_ns"] = f"{value:.4f}"
    say(f"{'view':<6} {'setup ns':>9} {'bit':>4} {'hold ns':>9} {'bit':>4} {'clock to output ns':>19} {'bits':>9}")
    for corner, found in views.items():
        setup_bit = max(found, key=lambda b: found[b]["setup"])
        hold_bit = max(found, key=lambda b: found[b]["hold"])
        low_bit = min(found, key=lambda b: found[b]["output_min"])
        high_bit = max(found, key=lambda b: found[b]["output_max"])
        span = f"{found[low_bit]['output_min']:.3f} to {found[high_bit]['output_max']:.3f}"
        say(f"{corner:<6} {found[setup_bit]['setup']:>9.3f} {setup_bit:>4} {found[hold_bit]['hold']:>9.3f} "
            f"{hold_bit:>4} {span:>19} {f'{low_bit}, {high_bit}':>9}")
    say("Each figure is the worst of rise and fall over the bus. Setup counts at the slow view and hold at the "
        "fast one, and they are given for information, not judged.")

    # CSV
    columns = ["bit", "stage1_flop", "stage1_master", "stage1_edge_um", "stage2_flop", "stage2_master",
               "stage2_edge_um"]
    for kind in ("input", "output", "link"):
        columns += [f"{kind}_route_um", f"{kind}_net_um", f"{kind}_nets_um", f"{kind}_repeaters", f"{kind}_antennas"]
        columns += [f"{kind}_scan_branches"] if kind != "input" else []
    columns += [f"{key}_{corner}_ns" for corner in ("slow", "fast")
                for key in ("setup", "hold", "output_min", "output_max")]
    try:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# generated by scripts/crossing_report.py from {args.def_file}\n")
            writer = csv.DictWriter(handle, columns, restval="-", extrasaction="ignore")
            writer.writeheader()
            for bit in sorted(rows):
                writer.writerow(rows[bit])
    except OSError as error:
        faults.add("csv", str(error))
    say()
    if faults.items:
        return finish(f"crossing: FAIL, {faults.summary()}")
    return finish("crossing: PASS")


if __name__ == "__main__":
    sys.exit(main())
