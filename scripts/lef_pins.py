#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

SCALE = 1000  # LEF microns to integer nanometres


class LefError(Exception):
    pass


def nm(word):
    return round(float(word) * SCALE)


def um(value):
    return f"{value / SCALE:g}"


# READER
# The abstract writer's layout: VIA definitions, then one MACRO with PIN and OBS sections,
# one statement a line. Anything else inside a supply pin or the OBS stops the script.
def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lef = {"lines": lines, "vias": {}, "pins": {}, "obs": None, "macro": None, "size": None}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["VIA"] and len(words) == 2:
            end = find_end(lines, index, f"END {words[1]}", path)
            layers = [line.split()[1:-1] for line in lines[index:end] if line.split()[:1] == ["LAYERS"]]
            lef["vias"][words[1]] = {"start": index, "end": end, "layers": layers[0] if layers else []}
            index = end
        elif words[:1] == ["MACRO"]:
            if lef["macro"] is not None:
                raise LefError(f"{path}:{index + 1}: a second MACRO")
            end = find_end(lines, index, f"END {words[1]}", path)
            lef["macro"] = {"name": words[1], "start": index, "end": end}
            read_macro(lef, index + 1, end, path)
            index = end
        index += 1
    if lef["macro"] is None:
        raise LefError(f"{path}: no MACRO")
    if lef["size"] is None:
        raise LefError(f"{path}: the MACRO has no SIZE")
    return lef


def find_end(lines, start, marker, path):
    for index in range(start + 1, len(lines)):
        if lines[index].strip() == marker:
            return index
    raise LefError(f"{path}:{start + 1}: no '{marker}'")


def read_macro(lef, start, end, path):
    lines = lef["lines"]
    index = start
    while index < end:
        words = lines[index].split()
        if words[:1] == ["SIZE"]:
            if len(words) != 5 or words[2] != "BY":
                raise LefError(f"{path}:{index + 1}: unreadable SIZE")
            lef["size"] = (nm(words[1]), nm(words[3]))
        elif words[:1] == ["ORIGIN"] and (nm(words[1]), nm(words[2])) != (0, 0):
            raise LefError(f"{path}:{index + 1}: an ORIGIN other than 0 0 is not handled")
        elif words[:1] == ["PIN"]:
            pin_end = find_end(lines, index, f"END {words[1]}", path)
            lef["pins"][words[1]] = read_pin(lines, index, pin_end, path)
            index = pin_end
        elif words == ["OBS"]:
            obs_end = find_end(lines, index, "END", path)
            lef["obs"] = {"start": index, "end": obs_end, "shapes": read_geometry(lines, index + 1, obs_end, path)}
            index = obs_end
        index += 1


def read_pin(lines, start, end, path):
    pin = {"start": start, "end": end, "use": None, "ports": []}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if words[:1] == ["USE"]:
            pin["use"] = words[1]
        elif words == ["PORT"]:
            port_end = find_end(lines, index, "END", path)
            pin["ports"].append({"start": index, "end": port_end})
            index = port_end
        index += 1
    return pin


def read_geometry(lines, start, end, path):
    shapes = []
    layer = None
    for index in range(start, end):
        text = lines[index].strip()
        words = text.rstrip(";").split()
        if not words:
            continue
        if not text.endswith(";"):
            raise LefError(f"{path}:{index + 1}: statement without ';': {text}")
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            x0, y0, x1, y1 = (nm(word) for word in words[1:])
            shapes.append(("RECT", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), index))
        elif words[0] == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1 and layer:
            xs = [nm(word) for word in words[1::2]]
            ys = [nm(word) for word in words[2::2]]
            shapes.append(("POLYGON", layer, (min(xs), min(ys), max(xs), max(ys)), index))
        elif words[0] == "VIA" and len(words) == 4:
            shapes.append(("VIA", words[3], (nm(words[1]), nm(words[2])), index))
        else:
            raise LefError(f"{path}:{index + 1}: not read in a port or obstruction: {text}")
    return shapes


def port_shapes(lef, pin, path):
    shapes = []
    for port in pin["ports"]:
        shapes += read_geometry(lef["lines"], port["start"] + 1, port["end"], path)
    return shapes


# GEOMETRY
def covered(box, rects):
    x0, y0, x1, y1 = box
    return any(r[0] <= x0 and r[1] <= y0 and r[2] >= x1 and r[3] >= y1 for r in rects)


def point_inside(x, y, rects):
    return any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)


# Strips between the x edges of the pins, with their free y spans; equal neighbours are joined.
def complement(rects, width, height):
    xs = sorted({0, width} | {r[0] for r in rects} | {r[2] for r in rects})
    xs = [x for x in xs if 0 <= x <= width]
    free = []
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= xa and r[2] >= xb)
        gaps = []
        y = 0
        for y0, y1 in spans:
            if y0 > y:
                gaps.append((y, y0))
            y = max(y, y1)
        if y < height:
            gaps.append((y, height))
        free.append((xa, xb, gaps))
    result = []
    open_rects = {}
    for xa, xb, gaps in free:
        still_open = {}
        for gap in gaps:
            if gap in open_rects and open_rects[gap][2] == xa:
                x0 = open_rects[gap][0]
            else:
                x0 = xa
            still_open[gap] = (x0, gap, xb)
        for gap, (x0, _, x1) in open_rects.items():
            if gap not in still_open or still_open[gap][0] != x0:
                result.append((x0, gap[0], x1, gap[1]))
        open_rects = {gap: (x0, gap, x1) for gap, (x0, _, x1) in still_open.items()}
    for gap, (x0, _, x1) in open_rects.items():
        result.append((x0, gap[0], x1, gap[1]))
    return sorted(result)


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECK
def check(lef, path, pin_layer, free_layer):
    faults = []
    width, height = lef["size"]
    die = (0, 0, width, height)
    if lef["obs"] is None:
        return [f"{path}: no OBS"]
    obs = defaultdict(list)
    for kind, layer, box, _ in lef["obs"]["shapes"]:
        if kind == "VIA":
            faults.append(f"{path}: a via in the OBS")
        else:
            obs[layer].append(box)
    supply_rects = []
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = port_shapes(lef, pin, path)
        layers = sorted({layer for kind, layer, _, _ in shapes if kind != "VIA"})
        vias = sum(1 for kind, *_ in shapes if kind == "VIA")
        if layers != [pin_layer] or vias:
            faults.append(f"{name}: pin shapes on {' '.join(layers) or 'no layer'} and {vias} vias, "
                          f"where only {pin_layer} may stand")
        rects = [box for kind, layer, box, _ in shapes if kind == "RECT" and layer == pin_layer]
        if not rects:
            faults.append(f"{name}: no {pin_layer} rectangle")
        supply_rects += rects
        print(f"lef_pins: {name} ({pin['use']}) {len(rects)} rectangles on {' '.join(layers)}")
    if not supply_rects:
        faults.append(f"{path}: no supply pin")
    blocked = obs.get(pin_layer, [])
    clashes = sum(1 for a in blocked for b in supply_rects if overlap(a, b))
    clashes += sum(1 for i, a in enumerate(blocked) for b in blocked[i + 1:] if overlap(a, b))
    clashes += sum(1 for i, a in enumerate(supply_rects) for b in supply_rects[i + 1:] if overlap(a, b))
    if not all(covered(box, [die]) for box in blocked + supply_rects):
        faults.append(f"{pin_layer}: shapes outside the die")
    if clashes or area(blocked) + area(supply_rects) != area([die]):
        faults.append(f"{pin_layer}: the OBS ({area(blocked) / SCALE**2:.2f} um2) and the pins "
                      f"({area(supply_rects) / SCALE**2:.2f} um2) do not tile the die ({area([die]) / SCALE**2:.2f} um2), "
                      f"{clashes} overlaps")
    used = sorted(obs)
    signal_layers = set()
    for pin in lef["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            for port in pin["ports"]:
                for line in lef["lines"][port["start"] + 1:port["end"]]:
                    words = line.split()
                    if words[:1] == ["LAYER"] and len(words) >= 2:
                        signal_layers.add(words[1])
    for layer in sorted(signal_layers - set(obs)):
        faults.append(f"{layer} carries signal pins but has no OBS")
    print(f"lef_pins: OBS on {' '.join(used)}; {pin_layer} {len(blocked)} rectangles, "
          f"{area(blocked) / SCALE**2:.0f} um2 beside {area(supply_rects) / SCALE**2:.0f} um2 of pins")
    for layer, rects in sorted(obs.items()):
        if layer != pin_layer and not covered(die, rects):
            print(f"lef_pins: note: OBS on {layer} does not cover the whole die")
    if any(free_layer in line.replace(";", " ").split() for line in lef["lines"]):
        faults.append(f"{free_layer} is named in the LEF")
    else:
        print(f"lef_pins: nothing on {free_layer}")
    return faults


# REWRITE
def rewrite(lef, path, pin_layer):
    lines = lef["lines"]
    width, height = lef["size"]
    obs = defaultdict(list)
    for kind, layer, box, _ in lef["obs"]["shapes"]:
        if kind == "VIA":
            raise LefError(f"{path}: a via in the OBS")
        obs[layer].append(box)
    if pin_layer not in obs:
        raise LefError(f"{path}: no OBS on {pin_layer}; write the abstract with its occupied layers blocked")
    replace = {}
    pins = {}
    added = defaultdict(list)
    dropped = defaultdict(int)
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = port_shapes(lef, pin, path)
        rects = [box for kind, layer, box, _ in shapes if kind == "RECT" and layer == pin_layer]
        for kind, layer, box, index in shapes:
            if kind == "RECT" and layer == pin_layer:
                continue
            if kind == "VIA":
                if layer not in lef["vias"]:
                    raise LefError(f"{path}:{index + 1}: via {layer} has no definition")
                # Bottom metal, cut, top metal: each metal lies in the OBS or in the pin.
                via_layers = lef["vias"][layer]["layers"]
                if len(via_layers) != 3:
                    raise LefError(f"{path}: via {layer} has no LAYERS line of three layers")
                for via_layer in (via_layers[0], via_layers[2]):
                    inside = rects if via_layer == pin_layer else obs.get(via_layer, [])
                    if not point_inside(*box, inside):
                        raise LefError(f"{path}:{index + 1}: via {layer} at {um(box[0])} {um(box[1])} "
                                       f"lies outside the {'pin' if via_layer == pin_layer else 'OBS'} on {via_layer}")
                dropped["vias"] += 1
            elif covered(box, obs.get(layer, [])):
                dropped[layer] += 1
            else:
                added[layer].append(box)
        if not rects:
            raise LefError(f"{path}: pin {name} has no {pin_layer} shape")
        pins[name] = rects
        first, last = pin["ports"][0]["start"], pin["ports"][-1]["end"]
        indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
        body = [f"{indent}PORT", f"{indent}  LAYER {pin_layer} ;"]
        body += [f"{indent}    RECT  {um(r[0])} {um(r[1])} {um(r[2])} {um(r[3])} ;" for r in rects]
        body.append(f"{indent}END")
        replace[first] = (last, body)
    if not pins:
        raise LefError(f"{path}: no supply pin")

    # Every other supply shape lies in the OBS of its layer already, or joins it.
    blocked = complement([r for rects in pins.values() for r in rects], width, height)
    start, end = lef["obs"]["start"], lef["obs"]["end"]
    body = [lines[start]]
    for layer in dict.fromkeys([layer for _, layer, _, _ in lef["obs"]["shapes"]] + list(added)):
        body.append(f"    LAYER {layer} ;")
        rects = blocked if layer == pin_layer else obs.get(layer, []) + added.get(layer, [])
        body += [f"     RECT  {um(r[0])} {um(r[1])} {um(r[2])} {um(r[3])} ;" for r in rects]
    body.append(lines[end])
    replace[start] = (end, body)

    output = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, body = replace[index]
            output += body
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    output, removed = drop_unused_vias(output)
    output.insert(1 if output[0].startswith("#") else 0, f"# supply pins on {pin_layer} only, by scripts/lef_pins.py")

    summary = ", ".join(f"{count} {layer}" for layer, count in sorted(dropped.items()))
    print(f"lef_pins: {' '.join(f'{name} {len(rects)}' for name, rects in pins.items())} {pin_layer} rectangles kept; "
          f"inside the OBS and dropped from the pins: {summary or 'nothing'}; added to the OBS: "
          f"{sum(len(rects) for rects in added.values())}; via definitions removed: {removed}")
    return output


# Via definitions that no pin uses any more, each with the blank line after it.
def drop_unused_vias(lines):
    used = {line.split()[3] for line in lines if line.split()[:1] == ["VIA"] and len(line.split()) == 5}
    output = []
    removed = 0
    end = None
    for line in lines:
        words = line.split()
        if end == "":
            end = None
            if not words:
                continue
        elif end is not None:
            if line.strip() == end:
                end = ""
            continue
        if words[:1] == ["VIA"] and len(words) == 2 and words[1] not in used:
            end = f"END {words[1]}"
            removed += 1
            continue
        output.append(line)
    return output, removed


def main():
    parser = argparse.ArgumentParser(description="Puts a block abstract's supply pins on one layer and blocks the rest of it.")
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("--out", help="rewritten LEF; without it the LEF is only checked")
    parser.add_argument("--pin-layer", default="TopMetal1")
    parser.add_argument("--free-layer", default="TopMetal2", help="layer left to the parent, named nowhere")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        path = args.lef
        if args.out:
            with open(args.out, "w") as handle:
                handle.write("\n".join(rewrite(lef, args.lef, args.pin_layer)) + "\n")
            lef = read_lef(args.out)
            path = args.out
        faults = check(lef, path, args.pin_layer, args.free_layer)
    except (LefError, OSError, ValueError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"lef_pins: {'FAIL' if faults else 'PASS'} {args.out or args.lef}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
