#!/usr/bin/env python3
"""Endpoints below a slack threshold by unit and class, from the flow's endpoint tables."""
import argparse
import csv
import re
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "start_cell", "end_cell", "slack_ns", "depth", "launch_ns", "cell_ns",
           "wire_ns", "arrival_ns", "required_ns"]
NUMBERS = ["slack_ns", "launch_ns", "cell_ns", "wire_ns", "arrival_ns", "required_ns"]


class InputError(Exception):
    pass


def unit_of(name):
    # Module instances are named u_* and generate blocks g_*[N]; the register's own name follows.
    parts = re.split(r"[./]", name)
    kept = [part for part in parts[:2] if re.match(r"[ug]_", part)]
    return ".".join(kept) if kept else "top"


def endpoint_class(row):
    start, end = row["start_cell"], row["end_cell"]
    if "u_crossing" in row["startpoint"] or "u_crossing" in row["endpoint"]:
        return "crossing"
    if start == "port":
        return "input port"
    if end == "port":
        return "output port"
    if start.startswith("RM_IHPSG13"):
        return "SRAM read"
    if end.startswith("RM_IHPSG13"):
        return "SRAM input"
    if "lgcp" in end:
        return "clock gate enable"
    return "register to register"


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise InputError(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                for key in NUMBERS:
                    row[key] = float(row[key])
                row["depth"] = int(row["depth"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: unparsed line")
            rows.append(row)
    return rows


def summary(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    lines = []
    width = max([len(name) for name in groups] + [5])
    lines.append(f"{'group':<{width}}  {'ends':>5}  {'worst':>7}  {'sum':>8}  {'depth':>9}  {'cell ns':>7}  {'wire ns':>7}  {'wire %':>6}")
    for name, group in sorted(groups.items(), key=lambda item: min(r["slack_ns"] for r in item[1])):
        worst = min(r["slack_ns"] for r in group)
        total = sum(r["slack_ns"] for r in group)
        depths = [r["depth"] for r in group]
        cell = statistics.mean(r["cell_ns"] for r in group)
        wire = statistics.mean(r["wire_ns"] for r in group)
        share = 100.0 * wire / (cell + wire) if cell + wire > 0 else 0.0
        depth = f"{statistics.mean(depths):.1f}/{max(depths)}"
        lines.append(f"{name:<{width}}  {len(group):>5}  {worst:>+7.3f}  {total:>8.2f}  {depth:>9}  {cell:>7.3f}  {wire:>7.3f}  {share:>6.1f}")
    return lines


# TWO LAYOUTS
# The second table's worst endpoints beside the first table's row for the same endpoint: the
# slack of both and the second less the first for each part of the path.
def compare(base_label, base_rows, other_label, other_rows, worst):
    base = {row["endpoint"]: row for row in base_rows}
    lines = [f"{other_label} against {base_label}: the {worst} worst endpoints of {other_label}, "
             f"{len(set(base) & set(row['endpoint'] for row in other_rows))} endpoints in both tables",
             f"{other_label} less {base_label} for launch (clock arrival and clock-to-output), cells, wires and "
             "required time (capture clock less setup), ns", "",
             f"  {other_label:>7}  {base_label:>7}  {'launch':>7}  {'cells':>7}  {'wires':>7}  {'required':>8}  "
             f"{'depth':>7}  path"]
    for row in sorted(other_rows, key=lambda r: r["slack_ns"])[:worst]:
        old = base.get(row["endpoint"])
        if old is None:
            lines.append(f"  {row['slack_ns']:+7.3f}  {'-':>7}  {'':>7}  {'':>7}  {'':>7}  {'':>8}  "
                         f"{row['depth']:>7}  {row['startpoint']} -> {row['endpoint']}")
            continue
        changes = [row[key] - old[key] for key in ("launch_ns", "cell_ns", "wire_ns", "required_ns")]
        lines.append(f"  {row['slack_ns']:+7.3f}  {old['slack_ns']:+7.3f}  {changes[0]:+7.3f}  {changes[1]:+7.3f}  "
                     f"{changes[2]:+7.3f}  {changes[3]:+8.3f}  {old['depth']:>3}/{row['depth']:<3}  "
                     f"{row['startpoint']} -> {row['endpoint']}{'' if old['startpoint'] == row['startpoint'] else ' *'}")
    lines.append(f"  * the worst path to the endpoint starts elsewhere in {base_label}, so its parts differ")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=FILE")
    parser.add_argument("--threshold", type=float, default=0.0)
    parser.add_argument("--worst", type=int, default=15, help="endpoints listed one by one in each table")
    parser.add_argument("--report", required=True)
    parser.add_argument("--compare", action="store_true", help="the second table's worst endpoints against the first")
    args = parser.parse_args()
    out = []
    try:
        if args.compare:
            if len(args.tables) != 2 or not all("=" in item for item in args.tables):
                raise InputError("--compare takes two tables, BASE=FILE OTHER=FILE")
            (base_label, base_path), (other_label, other_path) = (item.split("=", 1) for item in args.tables)
            out = compare(base_label, read_table(base_path), other_label, read_table(other_path), args.worst)
            args.tables = []
        for item in args.tables:
            if "=" not in item:
                raise InputError(f"{item}: not LABEL=FILE")
            label, path = item.split("=", 1)
            rows = [row for row in read_table(path) if row["slack_ns"] < args.threshold]
            out.append(f"{label}: {len(rows)} endpoints below {args.threshold:+.3f} ns ({path})")
            if not rows:
                out.append("")
                continue
            out.append("")
            out.append("by class (sum of the slacks, depth mean/max, delays are means of each endpoint's worst path)")
            out.extend(summary(rows, endpoint_class))
            out.append("")
            out.append("by unit")
            out.extend(summary(rows, lambda row: unit_of(row["endpoint"] if row["end_cell"] != "port" else row["startpoint"])))
            out.append("")
            out.append(f"worst {min(args.worst, len(rows))} endpoints")
            for row in sorted(rows, key=lambda r: r["slack_ns"])[:args.worst]:
                out.append(f"  {row['slack_ns']:+.3f}  depth {row['depth']:>2}  cell {row['cell_ns']:.3f}  wire {row['wire_ns']:.3f}"
                           f"  launch {row['launch_ns']:.3f}  {row['startpoint']} -> {row['endpoint']}")
            out.append("")
    except InputError as error:
        print(f"endpoint record: FAIL, {error}")
        return 1
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))
    print("endpoint record: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
