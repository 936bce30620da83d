#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SIDES = {
    "north": ("s_axis_", "clk_pix", "rst_pix_n", "scan_en", "test_mode", "scan_in"),
    "south": ("m_axis_", "scan_out"),
    "west": ("cross_in", "clk_fab", "rst_fab_n"),
    "east": ("cross_out",),
}
EDGE_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3", "east": "Metal3"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LEAST_CHANNEL = 40.0
LARGEST_PAIR_GAP = 20.0
PLANNED_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
REPEATERS = ("sg13g2_buf", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv",)
TAP_LINES = ((1 / 6, 0.75), (1 / 2, 0.75), (5 / 6, 0.75), (1 / 4, 0.25), (3 / 4, 0.25))


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            listed = re.match(r"\s*set\s+(\w+)\s+\{([^}]*)\}", line)
            plain = re.match(r"\s*set\s+(\w+)\s+([^\s;]+)", line)
            if listed:
                settings[listed.group(1)] = listed.group(2).split()
            elif plain:
                value = plain.group(2)
                try:
                    settings[plain.group(1)] = float(value)
                except ValueError:
                    settings[plain.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            macro = None
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise SystemExit(f"the DEF has no {name} section")
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / unit, float(y) / unit, int(n), float(step) / unit)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            components[words[1]] = (words[2], None, None, None)
            continue
        components[words[1]] = (words[2], float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4))

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if layer and place:
            x, y = float(place.group(1)) / unit, float(place.group(2)) / unit
            pins[name] = (layer.group(1), x, y)
        else:
            pins[name] = (None, None, None)

    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split("+")[0]
        name = head.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    blockages = [tuple(float(v) / unit for v in box) for box in
                 re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    # Wires have a width; a via is written on its lower layer with width 0.
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+([A-Za-z]\w*)\s+[1-9]", special.group(0))) if special else set()
    straps = {}
    if special:
        for statement in special.group(0).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for x0, y0, x1, y1 in re.findall(
                    r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    straps.setdefault(words[1], []).append(
                        (float(x0) / unit, min(float(y0), float(y1)) / unit, max(float(y0), float(y1)) / unit))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "special_layers": special_layers, "straps": straps, "text": text}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="the stitching report, for the chain count it claims")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="routed: utilization within one point of the plan; placed: not above it")
    parser.add_argument("--config", help="the sign-off configuration whose supply sources are checked against the straps")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(views, f"{m}.lef") for m in settings["macro_masters"]]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    checks = Checks()

    # CORE FROM THE ROWS
    site_w, row_h = sizes[settings["site_name"]]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_h)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    print(f"core {core_w:.2f} x {core_h:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")

    # MACROS
    boxes = {}
    cells = {}
    unplaced = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13_"):
            boxes[name] = (master, ORIENT[orient], box)
        else:
            cells[name] = (master, box)
    checks.judge("every instance placed", [f"{n} is not placed" for n in unplaced[:10]],
                 f"{len(cells)} cells, {len(boxes)} macros")

    stat = sorted(n for n, v in boxes.items() if "256x64" in v[0] and "stat" in n.lower() and "grid" not in n.lower())
    state = sorted(n for n, v in boxes.items() if "256x48" in v[0])
    grid = sorted(n for n, v in boxes.items() if "256x64" in v[0] and "grid" in n.lower())
    faults = []
    for group, names, count in (("STAT", stat, 6), ("STATE", state, 6), ("GRID", grid, 3)):
        if len(names) != count:
            faults.append(f"{group} has {len(names)} macros, not {count}")
    if len(boxes) != 15:
        faults.append(f"{len(boxes)} macros, not 15")
    checks.judge("macros found by master and name", faults)
    if faults:
        return finish(checks)

    faults = [f"{n} is {v[1]}" for n, v in boxes.items() if v[1] not in ("R0", "MX")]
    checks.judge("macro orientation R0 or MX", faults)

    faults = []
    for name, (_, _, box) in boxes.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
    names = list(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a][2], boxes[b][2]):
                faults.append(f"{a} overlaps {b}")
    checks.judge("macros inside the core, no overlap", faults)

    # STACKS
    channels = []
    faults = []
    for group, names, flush in (("STAT", stat, "west"), ("STATE", state, "east")):
        for index, name in enumerate(names):
            orient, box = boxes[name][1], boxes[name][2]
            want = "R0" if index % 2 == 0 else "MX"
            if orient != want:
                faults.append(f"{group}{index} is {orient}, not {want}")
            edge = box[0] - core[0] if flush == "west" else core[2] - box[2]
            if abs(edge) > 1e-3:
                faults.append(f"{group}{index} stands {edge:.2f} um off the {flush} edge")
        if abs(boxes[names[0]][2][3] - core[3]) > 1e-3:
            faults.append(f"{group}0 is not flush with the north edge")
        for pair in range(3):
            upper, lower = boxes[names[2 * pair]][2], boxes[names[2 * pair + 1]][2]
            channels.append((f"{group}{2 * pair}/{group}{2 * pair + 1}", upper, lower, "east" if flush == "west" else "west"))
            if pair < 2:
                gap = lower[1] - boxes[names[2 * pair + 2]][2][3]
                if not 0 <= gap <= LARGEST_PAIR_GAP:
                    faults.append(f"{group} pairs {pair} and {pair + 1} stand {gap:.2f} um apart")
    g0, g1, g2 = (boxes[n] for n in grid)
    if g0[1] != "MX" or g1[1] != "R0" or g2[1] != "MX":
        faults.append(f"GRID orientations {g0[1]} {g1[1]} {g2[1]}, not MX R0 MX")
    if abs(g0[2][0] - core[0]) > 1e-3 or abs(g0[2][1] - core[1]) > 1e-3:
        faults.append("GRID0 is not in the south-west corner")
    if abs(g1[2][0] - core[0]) > 1e-3 or g1[2][1] <= g0[2][3]:
        faults.append("GRID1 does not stand over GRID0")
    if abs(g2[2][2] - core[2]) > 1e-3 or abs(g2[2][1] - core[1]) > 1e-3:
        faults.append("GRID2 is not in the south-east corner")
    channels.append(("GRID1/GRID0", g1[2], g0[2], "east"))
    checks.judge("stacks as planned", faults)

    least = max(LEAST_CHANNEL, settings.get("macro_channel", LEAST_CHANNEL))
    faults = [f"{label} channel {upper[1] - lower[3]:.2f} um" for label, upper, lower, _ in channels
              if upper[1] - lower[3] < least - 1e-3]
    checks.judge(f"channels of at least {least:.0f} um", faults,
                 ", ".join(f"{label} {upper[1] - lower[3]:.2f}" for label, upper, lower, _ in channels))

    # KEEP-OUTS
    halo = settings["macro_halo"]
    faults = []
    for name, (master, box) in cells.items():
        for macro, (_, _, mbox) in boxes.items():
            if overlaps(box, (mbox[0] - halo + 1e-3, mbox[1] - halo + 1e-3, mbox[2] + halo - 1e-3, mbox[3] + halo - 1e-3)):
                faults.append(f"{name} ({master}) within {halo} um of {macro}")
    checks.judge(f"no cell within {halo} um of a macro", faults)

    depth = settings["channel_mouth"]
    faults = []
    for label, upper, lower, toward in channels:
        edge = upper[2] if toward == "east" else upper[0]
        mouth = (edge - depth + 1e-3, lower[3] + 1e-3, edge + depth - 1e-3, upper[1] - 1e-3)
        if not any(b[0] <= mouth[0] and b[1] <= mouth[1] and b[2] >= mouth[2] and b[3] >= mouth[3]
                   for b in design["blockages"]):
            faults.append(f"{label}: no blockage over the mouth")
        inside = [n for n, (_, box) in cells.items() if overlaps(box, mouth)]
        if inside:
            faults.append(f"{label}: {len(inside)} cells in the mouth, such as {inside[0]}")
    checks.judge("channel mouths clear", faults)

    # PINS
    stat_x1 = max(boxes[n][2][2] for n in stat)
    state_x0 = min(boxes[n][2][0] for n in state)
    stat_y0 = min(boxes[n][2][1] for n in stat)
    state_y0 = min(boxes[n][2][1] for n in state)
    clearance = settings["pin_clearance"]
    spans = {"north": (stat_x1 + clearance, state_x0 - clearance),
             "south": (g0[2][2] + clearance, g2[2][0] - clearance),
             "west": (g1[2][3] + clearance, stat_y0 - clearance),
             "east": (g2[2][3] + clearance, state_y0 - clearance)}
    die = design["die"]
    faults = []
    placed_sides = {side: [] for side in SIDES}
    for name, (layer, x, y) in design["pins"].items():
        side = next((s for s, prefixes in SIDES.items() if name.startswith(prefixes)), None)
        if side is None:
            faults.append(f"{name} belongs to no edge")
            continue
        if layer is None:
            faults.append(f"{name} has no pin")
            continue
        at = {"north": abs(y - die[3]) < 2, "south": abs(y - die[1]) < 2,
              "west": abs(x - die[0]) < 2, "east": abs(x - die[2]) < 2}
        if not at[side]:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        if layer != EDGE_LAYERS[side]:
            faults.append(f"{name} on {layer}, not {EDGE_LAYERS[side]}")
        along = x if side in ("north", "south") else y
        low, high = spans[side]
        if not low <= along <= high:
            faults.append(f"{name} at {along:.2f} um outside the {side} span {low:.2f}..{high:.2f}")
        for macro, (_, _, box) in boxes.items():
            if side in ("north", "south") and box[0] <= x <= box[2] and \
                    ((side == "north" and box[3] >= core[3] - 1e-3) or (side == "south" and box[1] <= core[1] + 1e-3)):
                faults.append(f"{name} lies over {macro}")
            if side in ("west", "east") and box[1] <= y <= box[3] and \
                    ((side == "west" and box[0] <= core[0] + 1e-3) or (side == "east" and box[2] >= core[2] - 1e-3)):
                faults.append(f"{name} lies over {macro}")
        placed_sides[side].append(along)
    band = settings["crossing_height"]
    for side, prefix in (("west", "cross_in"), ("east", "cross_out")):
        heights = [design["pins"][n][2] for n in design["pins"] if n.startswith(prefix)]
        share = (sum(heights) / len(heights) - core[1]) / core_h
        if abs(share - band) > 0.05:
            faults.append(f"{prefix} centred at {share:.3f} H, not about {band} H")
    checks.judge("pins on their edges, inside their spans, none over a macro", faults,
                 "; ".join(f"{s} {len(v)} pins in {spans[s][0]:.1f}..{spans[s][1]:.1f} um" for s, v in placed_sides.items()))

    # UTILIZATION
    # Filler cells only close the rows, so they are left out.
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells.values() if not m.startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _, _ in boxes.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h)
    detail = f"{utilization:.1f}% (planned {PLANNED_UTILIZATION:.0f}%), cells {cell_area:.0f} um2, macros {macro_area:.0f} um2"
    if args.stage == "routed":
        faults = [f"{utilization:.2f}%"] if abs(utilization - PLANNED_UTILIZATION) > UTILIZATION_TOLERANCE else []
        checks.judge(f"utilization {PLANNED_UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE:.0f} point", faults, detail)
    else:
        # The tree, repair and fill cells come later, so a placed design lies below the plan.
        faults = [f"{utilization:.2f}%"] if utilization > PLANNED_UTILIZATION + UTILIZATION_TOLERANCE else []
        checks.judge(f"utilization at most {PLANNED_UTILIZATION + UTILIZATION_TOLERANCE:.0f}% before the tree", faults, detail)

    # SUPPLY SOURCES
    # Every source of the sign-off configuration stands on the centre line of its rail's
    # TopMetal1 strap nearest its tap point, on the tap line; the points are the die's.
    if args.config:
        with open(args.config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        die_w, die_h = die[2] - die[0], die[3] - die[1]
        faults = []
        placed = 0
        for rail in ("VDD", "VSS"):
            listed = sources.get(rail, [])
            straps = design["straps"].get(rail, [])
            if len(listed) != len(TAP_LINES):
                faults.append(f"{rail} has {len(listed)} sources, not {len(TAP_LINES)}")
                continue
            if not straps:
                faults.append(f"{rail} has no TopMetal1 strap in the DEF")
                continue
            for (share_x, share_y), source in zip(TAP_LINES, listed):
                if len(source) != 3 or source[0] != "TopMetal1":
                    faults.append(f"{rail} source {source} is not on TopMetal1")
                    continue
                point = (die[0] + share_x * die_w, die[1] + share_y * die_h)
                crossing = [strap for strap in straps if strap[1] <= point[1] <= strap[2]]
                if not crossing:
                    faults.append(f"no {rail} strap crosses the tap line at y = {point[1]:.3f}")
                    continue
                nearest = min(crossing, key=lambda strap: abs(strap[0] - point[0]))
                if abs(source[1] - nearest[0]) > 0.005 or abs(source[2] - point[1]) > 0.005:
                    faults.append(f"{rail} source ({source[1]:.3f}, {source[2]:.3f}) is not on the strap nearest "
                                  f"({point[0]:.3f}, {point[1]:.3f}), which is at x = {nearest[0]:.3f}, "
                                  f"y = {point[1]:.3f}")
                    continue
                placed += 1
        checks.judge("supply sources on the straps nearest the tap points", faults,
                     f"{placed} sources on TopMetal1")

    # SCAN CHAINS
    nets = design["nets"]
    pin_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_nets.setdefault(inst, {})[pin] = net
    scan_flops = {n for n, (m, _) in cells.items() if m.startswith("sg13g2_sdf")}
    readers = {}
    repeaters = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin == "SCD":
                readers.setdefault(net, []).append(inst)
            elif pin == "A" and inst in cells and cells[inst][0].startswith(REPEATERS + INVERTERS):
                repeaters.setdefault(net, []).append(inst)

    # The routed design has hold and repair buffers, and pairs of inverters, on the scan paths.
    # A flop reached through an odd number of inverters would take its scan data inverted.
    inverted_readers = []

    def scan_readers(net):
        found = []
        frontier = [(net, 0)]
        for _ in range(16):
            following = []
            for current, parity in frontier:
                for reader in readers.get(current, []):
                    found.append(reader)
                    if parity:
                        inverted_readers.append(reader)
                for cell in repeaters.get(current, []):
                    output = pin_nets.get(cell, {}).get("X") or pin_nets.get(cell, {}).get("Y")
                    if output:
                        following.append((output, parity ^ cells[cell][0].startswith(INVERTERS)))
            frontier = following
            if not frontier:
                break
        return found
    expected = int(settings["scan_pixel_chains"] + settings["scan_fabric_chains"])
    faults = []
    lengths = []
    seen = set()
    for index in range(expected):
        port_net = design["pins"].get(f"scan_in[{index}]")
        net = next((n for n, c in nets.items() if ("PIN", f"scan_in[{index}]") in c), None)
        out_net = next((n for n, c in nets.items() if ("PIN", f"scan_out[{index}]") in c), None)
        if port_net is None or net is None or out_net is None:
            faults.append(f"chain {index}: scan_in or scan_out is not connected")
            continue
        length = 0
        last = None
        while True:
            flops = scan_readers(net)
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in seen:
                faults.append(f"chain {index} passes {flop} twice")
                break
            seen.add(flop)
            last = flop
            length += 1
            net = pin_nets.get(flop, {}).get("Q")
        # The routed design has buffers between the last flop and the port.
        driven = False
        parity = 0
        for _ in range(12):
            drivers = [i for i, p in nets.get(out_net, []) if i != "PIN" and p in ("X", "Y", "Q")]
            if not drivers or drivers[0] not in cells or not cells[drivers[0]][0].startswith(REPEATERS + INVERTERS):
                break
            parity ^= cells[drivers[0]][0].startswith(INVERTERS)
            source = pin_nets.get(drivers[0], {}).get("A")
            if source == net and not parity:
                driven = True
                break
            out_net = source
        if length == 0 or not driven:
            faults.append(f"chain {index}: scan_out is not driven from the chain's last flop")
        if last and "reset_sync" in last:
            faults.append(f"chain {index} ends on synchronizer flop {last}")
        lengths.append(length)
    if inverted_readers:
        faults.append(f"{len(inverted_readers)} flops take their scan data through an odd number of inverters, "
                      f"such as {inverted_readers[0]}")
    if len(seen) != len(scan_flops):
        faults.append(f"chains hold {len(seen)} of {len(scan_flops)} scan flops")
    pixel = lengths[:int(settings["scan_pixel_chains"])]
    if pixel and max(pixel) - min(pixel) > max(2, 0.02 * max(pixel)):
        faults.append(f"pixel-clock chains are uneven: {min(pixel)} to {max(pixel)} flops")
    if args.chains:
        with open(args.chains) as report:
            claimed = [line for line in report.read().splitlines()[1:] if line.strip()]
        if len(claimed) != expected:
            faults.append(f"the stitching report lists {len(claimed)} chains")
    checks.judge(f"{expected} scan chains from scan_in to scan_out", faults,
                 "lengths " + " ".join(str(v) for v in lengths))

    # LAYERS
    faults = []
    first, last = settings["signal_layers"].split("-")
    if first not in SIGNAL_LAYERS or last not in SIGNAL_LAYERS:
        faults.append(f"signal layers {settings['signal_layers']} reach outside Metal1..Metal5")
    if re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+TopMetal2\b", design["text"]):
        faults.append("the layout uses TopMetal2")
    extra = design["special_layers"] - {"Metal1", "Metal4", "Metal5", "TopMetal1"}
    if extra:
        faults.append(f"the supply grid uses {sorted(extra)}")
    checks.judge("signals on Metal1..Metal5, grid on Metal1, Metal5 and TopMetal1", faults,
                 f"signals {settings['signal_layers']}, grid {sorted(design['special_layers'])}")

    return finish(checks)


def finish(checks):
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
