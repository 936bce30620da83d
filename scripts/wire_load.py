#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

PATH_COLUMNS = ["class", "endpoint", "startpoint", "slack_ns", "data_ns", "rc_wire_ns", "stages", "pins"]
STAGE_COLUMNS = ["endpoint", "stage", "driver", "cell", "pin_cap_ff", "wire_cap_ff"]
PIN_COLUMNS = ["endpoint", "data_ns", "slack_ns"]


class InputError(Exception):
    pass


def read_rows(path, columns, numbers):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise InputError(f"{path}:1: columns {header}, not {columns}")
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                raise InputError(f"{path}:{line}: unparsed line")
            row = dict(zip(columns, fields))
            try:
                for key in numbers:
                    row[key] = float(row[key])
            except ValueError:
                raise InputError(f"{path}:{line}: unparsed line")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# PATHS
# Each path joins its stages and its timing with pin loads alone. The wire's share of a stage's
# load is wire / (pins + wire), and the path's share sums every stage.
def path_figures(paths, stages, pins):
    stage_rows = {}
    for row in stages:
        stage_rows.setdefault(row["endpoint"], []).append(row)
    pin_rows = {row["endpoint"]: row for row in pins}
    figures = []
    for path in paths:
        endpoint = path["endpoint"]
        own = stage_rows.get(endpoint, [])
        if len(own) != int(path["stages"]) or not own:
            raise InputError(f"{endpoint}: {len(own)} stage rows for {int(path['stages'])} stages")
        if endpoint not in pin_rows:
            raise InputError(f"{endpoint}: not timed with pin loads alone")
        pin_cap = sum(row["pin_cap_ff"] for row in own)
        wire_cap = sum(row["wire_cap_ff"] for row in own)
        shares = [row["wire_cap_ff"] / (row["pin_cap_ff"] + row["wire_cap_ff"]) for row in own
                  if row["pin_cap_ff"] + row["wire_cap_ff"] > 0]
        unloaded = pin_rows[endpoint]["data_ns"]
        figures.append({
            "class": path["class"], "endpoint": endpoint, "slack": path["slack_ns"], "stages": len(own),
            "share_mean": 100 * statistics.mean(shares), "share_max": 100 * max(shares),
            "share_path": 100 * wire_cap / (pin_cap + wire_cap), "data": path["data_ns"], "unloaded": unloaded,
            "load": path["data_ns"] - unloaded, "rc": path["rc_wire_ns"]})
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="worst paths by class, from the session with wires")
    parser.add_argument("--stages", required=True, help="their stages' pin and wire capacitance")
    parser.add_argument("--pins", required=True, help="the same paths timed with pin loads alone")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        paths = read_rows(args.paths, PATH_COLUMNS, ["slack_ns", "data_ns", "rc_wire_ns", "stages"])
        stages = read_rows(args.stages, STAGE_COLUMNS, ["stage", "pin_cap_ff", "wire_cap_ff"])
        pins = read_rows(args.pins, PIN_COLUMNS, ["data_ns", "slack_ns"])
        figures = path_figures(paths, stages, pins)
    except InputError as error:
        print(f"wire load: FAIL, {error}")
        return 1

    # REPORT
    lines = [args.title, "",
             "Load is the wire's share of each stage's load capacitance (mean and largest over the path's stages) and",
             "of the whole path's. Delay is the data path from the launching clock pin or input port to the endpoint,",
             "with the wires and with pin loads alone, and wire RC is the part of the first that lies between a cell's",
             "output and the next pin, which leaves out what the wire's capacitance adds to the cells' delay.", "",
             f"{'class':<12} {'slack':>7} {'stages':>6}  {'load, wire %':^20}  {'delay, ns':^21}  {'wire RC':>7}  endpoint",
             f"{'':<12} {'ns':>7} {'':>6}  {'mean':>6} {'max':>6} {'path':>6}  {'wires':>6} {'pins':>6} {'added':>7}  {'ns':>7}"]
    for row in figures:
        lines.append(f"{row['class']:<12} {row['slack']:+7.3f} {row['stages']:6d}  {row['share_mean']:6.1f} "
                     f"{row['share_max']:6.1f} {row['share_path']:6.1f}  {row['data']:6.3f} {row['unloaded']:6.3f} "
                     f"{row['load']:+7.3f}  {row['rc']:7.3f}  {row['endpoint']}")
    lines += ["", "By class, over the paths above: the mean wire share of the paths' load, and the delay that the wire",
              "load adds and the wire RC as shares of the paths' summed delay", "",
              f"{'class':<12} {'paths':>5}  {'load, wire %':>12}  {'delay added':>11}  {'wire RC':>10}",
              f"{'':<12} {'':>5}  {'path':>12}  {'% of delay':>11}  {'% of delay':>10}"]
    for name in dict.fromkeys(row["class"] for row in figures):
        group = [row for row in figures if row["class"] == name]
        share = statistics.mean(row["share_path"] for row in group)
        delay = sum(row["data"] for row in group)
        added = 100 * sum(row["load"] for row in group) / delay if delay > 0 else 0.0
        rc = 100 * sum(row["rc"] for row in group) / delay if delay > 0 else 0.0
        lines.append(f"{name:<12} {len(group):5d}  {share:12.1f}  {added:11.1f}  {rc:10.1f}")
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"wire load: FAIL, {error}")
        return 1
    print("\n".join(lines))
    print(f"wire load: PASS, {len(figures)} paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
