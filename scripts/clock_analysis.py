#!/usr/bin/env python3
"""Where the clk_pix arrivals spread: sinks by kind and branch, delay by tree level, wiring by layer,
and each SRAM clock pin against the registers next to it."""

import argparse
import collections
import csv
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def def_wiring(path, names):
    """Routed length by layer and the non-default rule of each named net."""
    wanted = set(names)
    texts = {}
    in_nets = False
    current = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1]
                parts = [text]
            elif current:
                parts.append(text)
            if current and text.endswith(";"):
                if current in wanted:
                    texts[current] = " ".join(parts)
                current = None
    if not in_nets:
        sys.exit(f"{path}: no NETS section")
    wiring = {}
    for name, text in texts.items():
        lengths = collections.Counter()
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            tokens = segment.split()
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    lengths[tokens[0]] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        wiring[name] = ("NONDEFAULTRULE" in text, lengths)
    missing = wanted - set(wiring)
    if missing:
        sys.exit(f"{path}: {len(missing)} clock nets not found, first {sorted(missing)[0]}")
    return wiring


def sram_neighbours(path, sinks):
    """Each SRAM clock arrival against the registers that launch into it and capture from it."""
    arrivals = {}
    for row in sinks:
        instance = row["pin"].rsplit("/", 1)[0]
        arrivals[instance] = (row["kind"], float(row["arrival_ns"]))
    macros = sorted(name for name, (kind, _) in arrivals.items() if kind == "sram")
    if not macros:
        sys.exit("no SRAM clock pins among the sinks")

    registers = {name: {"launch": set(), "capture": set()} for name in macros}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["macro", "side", "macro_pin", "register"]:
        sys.exit(f"{path}: unparsed header")
    for number, fields in enumerate(rows[1:], start=2):
        if len(fields) != 4 or fields[1] not in ("launch", "capture") or not all(fields):
            sys.exit(f"{path}: unparsed line {number}: {','.join(fields)}")
        macro, side, _, register = fields
        if macro not in registers:
            sys.exit(f"{path}: macro {macro} has no clock arrival among the sinks")
        if register not in arrivals:
            sys.exit(f"{path}: register {register} of macro {macro} has no clock arrival among the sinks")
        registers[macro][side].add(register)

    flops = [arrival for kind, arrival in arrivals.values() if kind == "flop"]
    clocks = [arrivals[name][1] for name in macros]
    lines = [f"{'flops':<44} {len(flops):>5}, arrival {min(flops):.3f} .. {max(flops):.3f} ns",
             f"{'SRAM clock pins':<44} {len(macros):>5}, arrival {min(clocks):.3f} .. {max(clocks):.3f} ns",
             "launch and capture: registers, each counted once, and their arrival minus the macro's in ns",
             f"{'macro':<44} {'clock ns':>8} {'launch':>7} {'min':>7} {'mean':>7} {'max':>7} "
             f"{'capture':>7} {'min':>7} {'mean':>7} {'max':>7}"]
    for macro in macros:
        clock = arrivals[macro][1]
        text = f"{macro:<44} {clock:>8.3f}"
        for side in ("launch", "capture"):
            if not registers[macro][side]:
                sys.exit(f"{path}: macro {macro} has no {side} registers")
            offsets = [arrivals[name][1] - clock for name in registers[macro][side]]
            text += (f" {len(offsets):>7} {min(offsets):>7.3f} {sum(offsets) / len(offsets):>7.3f} "
                     f"{max(offsets):>7.3f}")
        lines.append(text)
    return lines


def spread(values):
    values = sorted(values)
    return values[0], values[-1], values[len(values) // 100], values[len(values) * 99 // 100]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="clock sinks of the routed layout (scripts/clock_sinks.tcl)")
    parser.add_argument("--nets", required=True, help="clock nets of the routed layout")
    parser.add_argument("--tree-nets", help="clock nets of the same tree before routing, for the growth by level")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for the wiring by layer")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    parser.add_argument("--neighbours", help="registers next to each SRAM of the routed layout (scripts/clock_sinks.tcl)")
    parser.add_argument("--corner", help="corner name for the SRAM report heading")
    parser.add_argument("--sram-report", help="file that the SRAM section is appended to")
    args = parser.parse_args()
    if (args.neighbours or args.sram_report) and not (args.neighbours and args.corner):
        parser.error("the SRAM section needs --neighbours and --corner")

    sinks = read_rows(args.sinks)
    nets = {row["net"]: row for row in read_rows(args.nets)}

    # The SRAM section is checked before anything is printed, so that a fault leaves no partial report.
    sram = []
    if args.neighbours:
        sram = [f"corner {args.corner}, SRAM clock pins against their launching and capturing registers"]
        sram += sram_neighbours(args.neighbours, sinks)

    # SINKS
    arrivals = [float(row["arrival_ns"]) for row in sinks]
    print(f"sinks {len(sinks)}, arrival {min(arrivals):.3f} .. {max(arrivals):.3f} ns, "
          f"skew {max(arrivals) - min(arrivals):.3f} ns")
    print(f"{'group':<28} {'sinks':>6} {'first':>7} {'last':>7} {'p1':>7} {'p99':>7}")
    groups = collections.defaultdict(list)
    for row in sinks:
        groups[row["kind"]].append(float(row["arrival_ns"]))
        groups["gated" if row["gated"] == "1" else "free"].append(float(row["arrival_ns"]))
        groups[f"level {row['level']}"].append(float(row["arrival_ns"]))
    for name in sorted(groups):
        first, last, low, high = spread(groups[name])
        print(f"{name:<28} {len(groups[name]):>6} {first:>7.3f} {last:>7.3f} {low:>7.3f} {high:>7.3f}")

    print("latest leaves")
    leaves = collections.defaultdict(list)
    for row in sinks:
        leaves[row["leaf_net"]].append(row)
    ranked = sorted(leaves.items(), key=lambda item: -max(float(r["arrival_ns"]) for r in item[1]))
    for leaf, rows in ranked[:6]:
        sample = rows[0]
        print(f"  {leaf:<28} {len(rows):>3} sinks at ({sample['x']}, {sample['y']}) "
              f"{max(float(r['arrival_ns']) for r in rows):.3f} ns, level {sample['level']}, "
              f"gated {sample['gated']}, first {sample['pin']}")
    print("earliest sinks")
    for row in sorted(sinks, key=lambda r: float(r["arrival_ns"]))[:6]:
        print(f"  {row['pin']:<48} {row['kind']:<5} ({row['x']}, {row['y']}) {float(row['arrival_ns']):.3f} ns, "
              f"level {row['level']}")

    # LEVELS
    print(f"{'level':>5} {'nets':>5} {'hpwl um':>9} {'stage ns':>9} {'wire ns':>8}", end="")
    before = {}
    if args.tree_nets:
        before = {row["net"]: row for row in read_rows(args.tree_nets)}
        print(f" {'growth ns':>10} {'max':>6}", end="")
    wiring = def_wiring(args.def_path, list(nets)) if args.def_path else {}
    if wiring:
        print(f" {'ndr':>4} " + " ".join(f"{layer:>7}" for layer in LAYERS) + f" {'wire/hpwl':>9}", end="")
    print()
    by_level = collections.defaultdict(list)
    for name, row in nets.items():
        by_level[int(row["level"])].append(name)
    for level in sorted(by_level):
        names = by_level[level]
        hpwl = sum(float(nets[n]["hpwl_um"]) for n in names)
        stages = []
        wires = []
        growth = []
        for name in names:
            row = nets[name]
            parent = nets.get(row["parent_net"])
            if parent is not None:
                stages.append(float(row["driver_arrival_ns"]) - float(parent["last_load_ns"]))
            wires.append(float(row["last_load_ns"]) - float(row["driver_arrival_ns"]))
            if name in before and (parent is None or row["parent_net"] in before):
                own = float(row["driver_arrival_ns"]) - float(before[name]["driver_arrival_ns"])
                above = 0.0
                if parent is not None:
                    above = float(parent["driver_arrival_ns"]) - float(before[row["parent_net"]]["driver_arrival_ns"])
                growth.append(own - above)
        mean = lambda values: sum(values) / len(values) if values else 0.0
        print(f"{level:>5} {len(names):>5} {hpwl:>9.0f} {mean(stages):>9.3f} {mean(wires):>8.3f}", end="")
        if before:
            print(f" {mean(growth):>10.3f} {max(growth, default=0.0):>6.3f}", end="")
        if wiring:
            lengths = collections.Counter()
            ruled = 0
            for name in names:
                ruled += wiring[name][0]
                lengths.update(wiring[name][1])
            routed = sum(lengths.values()) / args.units
            print(f" {ruled:>4} " + " ".join(f"{lengths[layer] / args.units:>7.0f}" for layer in LAYERS) +
                  f" {routed / hpwl if hpwl else 0.0:>9.2f}", end="")
        print()

    # SRAM NEIGHBOURS
    if sram:
        print("\n".join(sram))
    if args.sram_report:
        with open(args.sram_report, "a") as handle:
            handle.write("\n".join(sram) + "\n\n")


if __name__ == "__main__":
    main()
