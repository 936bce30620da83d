#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAILS = ("VDD", "VSS")
TAPS_PER_RAIL = 5
STRESS_SCALE = 1.25                       # power of the stress case over the virus workload
STRESS_LIMIT_PCT = 2.0                    # the specification's bar at that power
BIN_UM = 25.0
HOTSPOTS_PER_RAIL = 6
HOTSPOT_SEPARATION_UM = 150.0
NEIGHBOURHOOD_UM = 50.0
IMAGE_WIDTH = 600
LARGEST_VOTING_NET = 64                   # pins; wider nets (resets, scan enable) say nothing of a module


class InputError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: cannot parse '{text}' as a number")
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


# CONFIGURATION
# A configuration and every file that it includes, in the order read.
def configuration_tables(path, root):
    tables = []
    pending = [require_file(path)]
    seen = set()
    variables = {}
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        try:
            with open(name, "rb") as handle:
                table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{name}: {error}")
        tables.append((name, table))
        variables.update(table.get("vars", {}))
        included = table.get("include", [])
        for item in [included] if isinstance(included, str) else included:
            for key, value in variables.items():
                item = item.replace(f"${key}", str(value))
            pending.append(require_file(os.path.join(root, item)))
    return tables


def read_configuration(path, root):
    tables = configuration_tables(path, root)
    limits = [(name, t["limits"]["ir_drop_pct"]) for name, t in tables if "ir_drop_pct" in t.get("limits", {})]
    sources = {}
    for name, table in tables:
        for net, entries in table.get("power", {}).get("sources", {}).items():
            sources[net] = (name, entries)

    taps = {}
    for rail in RAILS:
        if rail not in sources:
            raise InputError(f"{path}: no [power] sources.{rail}")
        name, entries = sources[rail]
        if not isinstance(entries, list) or len(entries) != TAPS_PER_RAIL:
            count = len(entries) if isinstance(entries, list) else "no list of"
            raise InputError(f"{name}: sources.{rail} has {count} taps, not {TAPS_PER_RAIL}")
        taps[rail] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(v, (int, float)) for v in entry[1:])):
                raise InputError(f"{name}: sources.{rail} entry {entry!r} is not [layer, x, y]")
            taps[rail].append((entry[0], float(entry[1]), float(entry[2])))
    return limits, taps


# SIGN-OFF REPORTS
def read_log(path):
    figures = {}
    patterns = {"power_w": r"^Total power\s*:\s*(\S+)\s*W", "nominal_v": r"^Supply voltage\s*:\s*(\S+)\s*V",
                "worst_drop_v": r"^Worstcase IR drop\s*:\s*(\S+)\s*V"}
    with open(require_file(path)) as handle:
        lines = handle.readlines()
    for key, pattern in patterns.items():
        for number_line, line in enumerate(lines, 1):
            found = re.match(pattern, line)
            if found:
                figures[key] = number(found.group(1), path, number_line)
                break
        else:
            raise InputError(f"{path}: no line matches '{pattern}'")
    return figures


def read_voltages(path):
    pins = []
    with open(require_file(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        header = [h.strip() for h in header]
        missing = [c for c in VOLTAGE_COLUMNS if c not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in the header {header}")
        index = [header.index(c) for c in VOLTAGE_COLUMNS]
        for row in rows:
            line = rows.line_num
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields where the header has {len(header)}")
            instance = row[index[0]].replace("\\", "")
            if not instance:
                raise InputError(f"{path}:{line}: no instance name")
            x, y, volts = (number(row[i], path, line) for i in index[3:])
            pins.append((instance, x, y, volts))
    if not pins:
        raise InputError(f"{path}: no pins below the header")
    return pins


def read_power(path):
    power = {}
    with open(require_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise InputError(f"{path}: empty file")
        missing = [c for c in POWER_COLUMNS if c not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} in the header")
        name_index, cell_index, total_index = (header.index(c) for c in ("instance", "cell", "total_w"))
        for line, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line}: {len(fields)} fields where the header has {len(header)}")
            power[fields[name_index]] = (fields[cell_index], number(fields[total_index], path, line))
    if not power:
        raise InputError(f"{path}: no instances below the header")
    return power


def layout_digest(report_path):
    with open(require_file(report_path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: {error}")
    digests = [v for k, v in report.get("inputs", {}).items() if k.endswith(".def")]
    if len(digests) != 1:
        raise InputError(f"{report_path}: names {len(digests)} DEF inputs, so the layout of the run is not known")
    return digests[0]


# LAYOUT
def read_def(path):
    design = {"macros": [], "straps": {rail: [] for rail in RAILS}, "clock_nets": [], "nets": []}
    section = None
    statement = []
    special_net = None
    with open(require_file(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["unit"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if words[-1] != ";":
                    continue
                if statement[2].startswith("RM_IHPSG13_"):
                    placed = [i for i, w in enumerate(statement) if w in ("PLACED", "FIXED")]
                    if not placed:
                        raise InputError(f"{path}: macro {statement[1]} is not placed")
                    at = placed[0]
                    design["macros"].append((statement[1], statement[2], float(statement[at + 2]),
                                             float(statement[at + 3]), statement[at + 5]))
                statement = []

            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                found = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if found and special_net in design["straps"]:
                    width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    design["straps"][special_net].append((float(width), float(x0), float(y0), float(x1), float(y1)))

            elif section == "NETS":
                if words[0] == "-":
                    statement = words[1:]
                elif statement is not None:
                    statement += words
                if statement is None or not any(w in ("+", ";") for w in words):
                    continue
                if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                    clock = True
                else:
                    clock = False
                cut = min(statement.index(w) for w in ("+", ";") if w in statement)
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement[1:cut]))
                pins = [(i.replace("\\", ""), p) for i, p in pins if i != "PIN"]
                design["nets"].append((statement[0].replace("\\", ""), pins))
                if clock:
                    design["clock_nets"].append(pins)
                statement = None

    for key in ("unit", "die"):
        if key not in design:
            raise InputError(f"{path}: no {'UNITS' if key == 'unit' else 'DIEAREA'} line")
    if len(design["die"]) != 4:
        raise InputError(f"{path}: DIEAREA is not a rectangle")
    unit = design["unit"]
    design["die"] = [v / unit for v in design["die"]]
    design["macros"] = [(n, m, x / unit, y / unit, o) for n, m, x, y, o in design["macros"]]
    for rail in RAILS:
        if not design["straps"][rail]:
            raise InputError(f"{path}: no TopMetal1 straps on {rail}")
        design["straps"][rail] = [tuple(v / unit for v in s) for s in design["straps"][rail]]
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(require_file(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def macro_boxes(design, lef_paths):
    masters = sorted({m for _, m, _, _, _ in design["macros"]})
    if not lef_paths:
        views = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
        lef_paths = [os.path.join(views, f"{m}.lef") for m in masters]
    sizes = read_lef_sizes(lef_paths)
    boxes = []
    for name, master, x, y, orient in design["macros"]:
        if master not in sizes:
            raise InputError(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
    return boxes


def check_taps(taps, design):
    x0, y0, x1, y1 = design["die"]
    for rail in RAILS:
        for layer, x, y in taps[rail]:
            if layer != "TopMetal1":
                raise InputError(f"{rail} tap at ({x:.3f}, {y:.3f}) is on {layer}, where the grid has its straps on TopMetal1")
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                raise InputError(f"{rail} tap at ({x:.3f}, {y:.3f}) lies outside the die")
            on_strap = any(abs(x - sx0) <= width / 2 and min(sy0, sy1) <= y <= max(sy0, sy1)
                           for width, sx0, sy0, sx1, sy1 in design["straps"][rail] if sx0 == sx1)
            if not on_strap:
                raise InputError(f"{rail} tap at ({x:.3f}, {y:.3f}) is on none of the rail's TopMetal1 straps in the DEF")


# INSTANCES
def clock_buffers(design, power):
    buffers = set()
    for pins in design["clock_nets"]:
        for instance, pin in pins:
            cell = power.get(instance, ("", 0.0))[0]
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", cell):
                buffers.add(instance)
    buffers.update(n for n in power if n.startswith(("clkbuf", "clkload")))
    return buffers


def module_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_modules(design, power):
    # Most cells of the flat netlist carry generated names, so each one takes the module that
    # most of its neighbours on small nets belong to, spread outward from the named cells.
    modules = {name: module_of_name(name) for name in power}
    neighbours = {}
    for net, pins in design["nets"]:
        if len(pins) > LARGEST_VOTING_NET:
            continue
        instances = [i for i, _ in pins if i in modules]
        net_module = module_of_name(net)
        for instance in instances:
            entry = neighbours.setdefault(instance, [])
            entry.extend(i for i in instances if i != instance)
            if net_module:
                entry.append("." + net_module)
    open_names = [n for n, m in modules.items() if m is None and n in neighbours]
    for _ in range(8):
        decided = {}
        for name in open_names:
            votes = {}
            for other in neighbours[name]:
                module = other[1:] if other.startswith(".") else modules.get(other)
                if module:
                    votes[module] = votes.get(module, 0) + 1
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        modules.update(decided)
        open_names = [n for n in open_names if n not in decided]
    return modules


# MAP
def bin_drops(pins, nominal, die):
    x0, y0, x1, y1 = die
    columns = max(1, round((x1 - x0) / BIN_UM))
    rows = max(1, round((y1 - y0) / BIN_UM))
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    for instance, x, y, volts in pins:
        drop = abs(volts - nominal)
        column = min(columns - 1, max(0, int((x - x0) / width)))
        row = min(rows - 1, max(0, int((y - y0) / height)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
        if worst is None or drop > worst[0]:
            worst = (drop, x, y, instance)
    return {"grid": grid, "columns": columns, "rows": rows, "width": width, "height": height,
            "origin": (x0, y0), "worst": worst}


def bin_centre(binned, row, column):
    x0, y0 = binned["origin"]
    return x0 + (column + 0.5) * binned["width"], y0 + (row + 0.5) * binned["height"]


def local_maxima(binned):
    grid, rows, columns = binned["grid"], binned["rows"], binned["columns"]
    peaks = []
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            if value is None:
                continue
            around = [grid[r][c] for r in range(max(0, row - 1), min(rows, row + 2))
                      for c in range(max(0, column - 1), min(columns, column + 2))
                      if (r, c) != (row, column) and grid[r][c] is not None]
            if all(value >= v for v in around):
                peaks.append((value, row, column))
    peaks.sort(key=lambda p: (-p[0], p[1], p[2]))
    chosen = []
    for value, row, column in peaks:
        x, y = bin_centre(binned, row, column)
        if all(math.hypot(x - cx, y - cy) >= HOTSPOT_SEPARATION_UM for _, cx, cy in chosen):
            chosen.append((value, x, y))
        if len(chosen) == HOTSPOTS_PER_RAIL:
            break
    return chosen


def describe(x, y, places, power, modules, buffers):
    total = 0.0
    count = 0
    by_module = {}
    clock_count = 0
    clock_power = 0.0
    for instance, (px, py) in places.items():
        if (px - x) ** 2 + (py - y) ** 2 > NEIGHBOURHOOD_UM ** 2:
            continue
        watts = power[instance][1]
        total += watts
        count += 1
        if instance in buffers:
            clock_count += 1
            clock_power += watts
            continue
        module = modules.get(instance) or "unassigned"
        by_module[module] = by_module.get(module, 0.0) + watts
    ranked = sorted(by_module.items(), key=lambda item: -item[1])[:3]
    return {"power_mw": total * 1e3, "instances": count,
            "modules": [(m, w * 1e3) for m, w in ranked if w * 1e3 >= 0.005],
            "clock_buffers": clock_count, "clock_buffer_mw": clock_power * 1e3}


# PICTURE
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
}
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
OVER_LIMIT = (230, 30, 30)
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (20, 20, 20)


def colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    position = max(0.0, fraction) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def blend(self, x, y, rgb, share):
        if 0 <= x < self.width and 0 <= y < self.height:
            old = self.pixels[y][3 * x:3 * x + 3]
            self.put(x, y, tuple(round(o + (n - o) * share) for o, n in zip(old, rgb)))

    def rectangle(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.put(x, y0, rgb)
            self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.put(x0, y, rgb)
            self.put(x1, y, rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.put(x, y, rgb)

    def text(self, x, y, words, rgb=INK):
        for character in words:
            for row, bits in enumerate(FONT[character]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.put(x + column, y + row, rgb)
            x += 6

    def png(self, path, note):
        raw = bytearray()
        previous = bytearray(3 * self.width)
        for row in self.pixels:
            # Filter "up": rows of a binned map repeat, so most lines compress to nothing.
            raw.append(2)
            raw.extend((a - b) & 0xFF for a, b in zip(row, previous))
            previous = row

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Software\x00" + note.encode()))
            handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            handle.write(chunk(b"IEND", b""))


def draw_map(path, rail, binned, limit_v, design, boxes, taps, hotspots, summary, note):
    x0, y0, x1, y1 = design["die"]
    scale = IMAGE_WIDTH / (x1 - x0)
    map_height = round((y1 - y0) * scale)
    top, bottom = 14, 34
    canvas = Canvas(IMAGE_WIDTH, top + map_height + bottom)

    def pixel(x, y):
        return round((x - x0) * scale), top + map_height - 1 - round((y - y0) * scale)

    # DROP BINS
    for row in range(binned["rows"]):
        for column in range(binned["columns"]):
            value = binned["grid"][row][column]
            rgb = EMPTY if value is None else colour(value / limit_v)
            left, upper = pixel(x0 + column * binned["width"], y0 + (row + 1) * binned["height"])
            right, lower = pixel(x0 + (column + 1) * binned["width"], y0 + row * binned["height"])
            canvas.fill(left, upper + 1, right - 1, lower, rgb)

    # STRAPS, MACROS AND TAPS
    for width, sx0, sy0, sx1, sy1 in design["straps"][rail]:
        left, upper = pixel(sx0, max(sy0, sy1))
        _, lower = pixel(sx1, min(sy0, sy1))
        for y in range(upper, lower + 1):
            canvas.blend(left, y, BACKGROUND, 0.35)
    for _, bx0, by0, bx1, by1 in boxes:
        left, upper = pixel(bx0, by1)
        right, lower = pixel(bx1, by0)
        canvas.rectangle(left, upper, right, lower, (90, 90, 90))
    for _, x, y in taps[rail]:
        px, py = pixel(x, y)
        canvas.fill(px - 3, py - 3, px + 3, py + 3, INK)
        canvas.fill(px - 2, py - 2, px + 2, py + 2, BACKGROUND)
        canvas.put(px, py, INK)
    for rank, (_, x, y) in enumerate(hotspots, 1):
        px, py = pixel(x, y)
        canvas.rectangle(px - 3, py - 3, px + 3, py + 3, BACKGROUND)
        canvas.fill(px + 5, py - 4, px + 11, py + 4, INK)
        canvas.text(px + 6, py - 3, str(rank), BACKGROUND)
    canvas.rectangle(0, top, IMAGE_WIDTH - 1, top + map_height - 1, INK)
    canvas.text(2, 3, summary)

    # LEGEND
    bar_top = top + map_height + 5
    bar_left, bar_right = 10, IMAGE_WIDTH - 60
    for x in range(bar_left, bar_right + 1):
        canvas.fill(x, bar_top, x, bar_top + 9, colour((x - bar_left) / (bar_right - bar_left)))
    canvas.fill(bar_right + 4, bar_top, bar_right + 12, bar_top + 9, OVER_LIMIT)
    canvas.rectangle(bar_left - 1, bar_top - 1, bar_right + 1, bar_top + 10, INK)
    for step in range(5):
        value = limit_v * step / 4
        x = bar_left + round((bar_right - bar_left) * step / 4)
        canvas.fill(x, bar_top + 10, x, bar_top + 12, INK)
        label = f"{value * 1e3:.1f}"
        canvas.text(max(0, min(x - 3 * len(label), IMAGE_WIDTH - 6 * len(label))), bar_top + 14, label)
    canvas.text(bar_right + 16, bar_top + 1, "mV")
    canvas.png(path, note)


# TABLES
def write_tables(out, rows, supply, stress_limit_v, source):
    columns = ["rail", "rank", "x_um", "y_um", "drop_mv", "drop_pct", "stress_drop_mv", "stress_margin_mv",
               "power_mw", "instances", "modules_mw", "clock_buffers", "clock_buffer_mw", "tap_distance_um"]
    with open(os.path.join(out, "hotspots.csv"), "w", newline="") as handle:
        handle.write(f"# generated by scripts/ir_map.py from {source}\n")
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(columns)
        for row in rows:
            table.writerow([row[c] for c in columns])

    head = ["Rail", "Bin centre (um)", "Drop (mV)", "Drop (%)", f"x{STRESS_SCALE:g} (mV)",
            f"Margin to {stress_limit_v * 1e3:.1f} mV", "Power in 50 um (mW)", "Modules (mW)",
            "Clock buffers (mW)", "Nearest tap (um)"]
    body = [[r["rail"], f"{r['x_um']:.0f}, {r['y_um']:.0f}", f"{r['drop_mv']:.2f}", f"{r['drop_pct']:.2f}",
             f"{r['stress_drop_mv']:.2f}", f"{r['stress_margin_mv']:.2f}", f"{r['power_mw']:.2f}",
             r["modules_mw"].replace(";", ",") or "none",
             f"{r['clock_buffers']} ({r['clock_buffer_mw']:.2f})", f"{r['tap_distance_um']:.0f}"] for r in rows]
    widths = [max(len(h), *(len(b[i]) for b in body)) for i, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)
    lines = [f".. generated by scripts/ir_map.py from {source}", "", rule,
             "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(b.ljust(w) for b, w in zip(line, widths)).rstrip() for line in body]
    lines += [rule, "",
              f"Each row is a local maximum of the worst drop in bins of about {BIN_UM:g} um, at least "
              f"{HOTSPOT_SEPARATION_UM:g} um from a worse one. Power, modules and clock buffers count the instances "
              f"within {NEIGHBOURHOOD_UM:g} um of the bin centre. Cells with generated names are given the module of "
              f"most of their neighbours on nets of up to {LARGEST_VOTING_NET} pins, so the module split is an estimate.",
              ""]
    with open(os.path.join(out, "hotspots.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="IR maps and hot spots from a sign-off run's per-pin voltages.")
    parser.add_argument("signoff", help="the sign-off run's folder (ir/, power/, report.json)")
    parser.add_argument("def_file", metavar="def", help="the routed DEF that the run judged")
    parser.add_argument("config", help="the sign-off configuration, for the taps and the limit")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--root", default=".", help="project root, against which the configuration's includes resolve")
    parser.add_argument("--limit-pct", type=float, help="drop limit in percent of the supply, where no limits file gives one")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros (default: the platform's)")
    args = parser.parse_args()

    # Stale results of an earlier run must not outlive a failed one.
    outputs = [f"ir_{rail}.png" for rail in RAILS] + ["hotspots.csv", "hotspots.rst", "summary.txt"]
    for name in outputs:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    limits, taps = read_configuration(args.config, args.root)
    if limits:
        limit_pct = min(value for _, value in limits)
        limit_source = ", ".join(os.path.normpath(name) for name, value in limits if value == limit_pct)
    elif args.limit_pct is not None:
        limit_pct, limit_source = args.limit_pct, "--limit-pct"
    else:
        raise InputError(f"{args.config}: no ir_drop_pct in [limits], and no --limit-pct given")

    logs = {rail: read_log(os.path.join(args.signoff, "ir", f"{rail}.log")) for rail in RAILS}
    supply = max(log["nominal_v"] for log in logs.values())
    if supply <= 0:
        raise InputError("no IR report gives a supply above 0 V")
    limit_v = limit_pct / 100 * supply
    stress_limit_v = STRESS_LIMIT_PCT / 100 * supply

    # PER-PIN VOLTAGES AND POWER
    power_path = os.path.join(args.signoff, "power", "instances.tsv")
    power = read_power(power_path)
    voltages = {}
    for rail in RAILS:
        voltage_path = os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")
        pins = read_voltages(voltage_path)
        unknown = sorted({p[0] for p in pins if p[0] not in power})
        if unknown:
            raise InputError(f"{voltage_path}: {len(unknown)} instances have no row in {power_path}, such as {unknown[0]}")
        instance_power = sum(power[i][1] for i in {p[0] for p in pins})
        if abs(instance_power - logs[rail]["power_w"]) > 0.01 * logs[rail]["power_w"]:
            raise InputError(f"{power_path}: {instance_power * 1e3:.2f} mW on the pins of {rail}, where its IR report "
                             f"gives {logs[rail]['power_w'] * 1e3:.2f} mW")
        voltages[rail] = (voltage_path, pins)

    # LAYOUT OF THE RUN
    digest = layout_digest(os.path.join(args.signoff, "report.json"))
    with open(require_file(args.def_file), "rb") as handle:
        if hashlib.file_digest(handle, "sha256").hexdigest() != digest:
            raise InputError(f"{args.def_file} is not the layout that the run in {args.signoff} judged")
    design = read_def(args.def_file)
    boxes = macro_boxes(design, args.lef)
    check_taps(taps, design)
    buffers = clock_buffers(design, power)
    modules = assign_modules(design, power)
    os.makedirs(args.out, exist_ok=True)

    # MAPS AND HOT SPOTS
    rows = []
    summaries = []
    for rail in RAILS:
        voltage_path, pins = voltages[rail]
        binned = bin_drops(pins, logs[rail]["nominal_v"], design["die"])
        worst_v, worst_x, worst_y, worst_instance = binned["worst"]
        reported_v = logs[rail]["worst_drop_v"]
        if abs(worst_v - reported_v) > 0.01 * reported_v + 1e-5:
            raise InputError(f"{voltage_path}: worst drop {worst_v * 1e3:.3f} mV, where the IR report gives "
                             f"{reported_v * 1e3:.3f} mV")

        places = {}
        for instance, x, y, _ in pins:
            places.setdefault(instance, (x, y))
        hotspots = local_maxima(binned)
        for rank, (drop, x, y) in enumerate(hotspots, 1):
            found = describe(x, y, places, power, modules, buffers)
            rows.append({"rail": rail, "rank": rank, "x_um": round(x, 1), "y_um": round(y, 1),
                         "drop_mv": round(drop * 1e3, 3), "drop_pct": round(100 * drop / supply, 3),
                         "stress_drop_mv": round(STRESS_SCALE * drop * 1e3, 3),
                         "stress_margin_mv": round((stress_limit_v - STRESS_SCALE * drop) * 1e3, 3),
                         "power_mw": round(found["power_mw"], 3), "instances": found["instances"],
                         "modules_mw": "; ".join(f"{m} {w:.2f}" for m, w in found["modules"]),
                         "clock_buffers": found["clock_buffers"],
                         "clock_buffer_mw": round(found["clock_buffer_mw"], 3),
                         "tap_distance_um": round(min(math.hypot(x - tx, y - ty) for _, tx, ty in taps[rail]), 1)})

        summaries.append(f"{rail}: {logs[rail]['power_w'] * 1e3:.1f} mW, worst drop {worst_v * 1e3:.2f} mV "
                         f"({100 * worst_v / supply:.2f}% of {supply:.2f} V) at ({worst_x:.1f}, {worst_y:.1f}) "
                         f"on {worst_instance}; x{STRESS_SCALE:g} {STRESS_SCALE * worst_v * 1e3:.2f} mV against "
                         f"{stress_limit_v * 1e3:.1f} mV; limit {limit_v * 1e3:.1f} mV ({limit_pct:g}%, {limit_source})")
        title = f"{rail} drop, worst {worst_v * 1e3:.2f} mV ({100 * worst_v / supply:.2f}%), scale to {limit_v * 1e3:.1f} mV"
        draw_map(os.path.join(args.out, f"ir_{rail}.png"), rail, binned, limit_v, design, boxes, taps, hotspots, title,
                 f"scripts/ir_map.py from {args.signoff}")

    write_tables(args.out, rows, supply, stress_limit_v, args.signoff)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summaries) + "\n")
    for line in summaries:
        print(line)
    print(f"wrote {args.out}/ir_VDD.png, ir_VSS.png, hotspots.csv, hotspots.rst, summary.txt")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
