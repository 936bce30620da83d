#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import textwrap

from ir_map import InputError, number
import endpoint_record

CHECKS = {"max": "setup", "min": "hold"}
NEAR_NS = 1.0                             # sign-off slack above the class's worst that still counts as near
UNMATCHED_LIMIT = 0.01
WORST_TOLERANCE_NS = 0.001                # worst record against the worst row, the reports' resolution
TAIL_SHARE = 0.01
GAP_ROWS = 5                              # worst sign-off setup endpoints of each class traced to their parts
FLOW_COLUMNS = ["endpoint", "check", "slack_ns", "startpoint"]
RECORD = re.compile(r"^[a-z_]+$")
CROSSING_PORT = re.compile(r"^cross_(in|out)(\[\d+\])?$")
CLASS_RULES = [
    ("crossing", "endpoint or startpoint in u_crossing, or a cross_in or cross_out port"),
    ("SRAM inputs", "endpoint on a macro pin (instance name ends in u_macro)"),
    ("SRAM outputs", "startpoint on a macro pin"),
    ("ports", "endpoint or startpoint is a top-level port"),
    ("scan", "every other endpoint of shift mode"),
    ("flop to flop", "every other endpoint of functional mode"),
]
CLASSES = [name for name, _ in CLASS_RULES]


# An escaped bracket and a bare one name the same pin, so names are compared without backslashes.
def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


# GAP BY PART OF THE PATH
# The worst sign-off setup endpoints of each class, whatever their slack, are listed for the
# flow's sessions, which trace their worst paths. Launch is the clock's arrival at the
# startpoint, capture the required time's change, which is the capture clock's arrival less the
# setup time, so that the slack's change is capture - launch - cells - wires.
def traced_endpoints(mode, signoff):
    by_class = {}
    for key, (slack, startpoint) in signoff.items():
        if key[1] == "setup":
            by_class.setdefault(endpoint_class(mode, key[0], startpoint), []).append((slack, key[0]))
    return {name: [endpoint for _, endpoint in sorted(rows)[:GAP_ROWS]] for name, rows in by_class.items()}


def gap_rows(tables, mode, corner, signoff, nominal, scaled):
    paths = {}
    for flow in ("nominal", "scaled"):
        path = os.path.join(tables, f"{mode}_{corner}_{flow}_paths.tsv")
        try:
            rows = endpoint_record.read_table(path)
        except endpoint_record.InputError as error:
            raise InputError(str(error))
        paths[flow] = {plain_name(row["endpoint"]): row for row in rows}
    rows = []
    for name in CLASSES:
        for endpoint in traced_endpoints(mode, signoff).get(name, []):
            for flow in ("nominal", "scaled"):
                if endpoint not in paths[flow]:
                    raise InputError(f"{mode} {corner}: {name} endpoint {endpoint} has no traced path in the {flow} table")
            key = (endpoint, "setup")
            low, high = paths["nominal"][endpoint], paths["scaled"][endpoint]
            rows.append((name, endpoint, signoff[key][0], nominal[key][0], scaled[key][0],
                         high["launch_ns"] - low["launch_ns"], high["cell_ns"] - low["cell_ns"],
                         high["wire_ns"] - low["wire_ns"], high["required_ns"] - low["required_ns"],
                         plain_name(low["startpoint"]) == plain_name(high["startpoint"])))
    if not rows:
        raise InputError(f"{mode} {corner}: no setup endpoint to trace")
    return rows


# SETTINGS
def tcl_dict(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^set {name} \{{", text, re.M)
    if not found:
        raise InputError(f"{path}: no {name}")
    depth = 1
    end = found.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    entries = re.findall(r"(\w+)\s+(\{[^}]*\}|[^\s{}]+)", text[found.end():end - 1])
    if depth or not entries:
        raise InputError(f"{path}: cannot read {name}")
    return {key: value.strip("{}").split() for key, value in entries}


# FLOW TABLES
def read_flow_table(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FLOW_COLUMNS:
            raise InputError(f"{path}:1: header is not {' '.join(FLOW_COLUMNS)}")
        for line, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in CHECKS.values() or not fields[0] or not fields[3]:
                raise InputError(f"{path}:{line}: unparsed line '{text.strip()}'")
            key = (plain_name(fields[0]), fields[1])
            if key in rows:
                raise InputError(f"{path}:{line}: second row for {key[0]} {key[1]}")
            rows[key] = (number(fields[2], path, line), plain_name(fields[3]))
    if not rows:
        raise InputError(f"{path}: no endpoints")
    return rows


# SIGN-OFF TABLES
# Only the slack rows are read. Every other record is passed over by its name, but the worst
# slacks must agree with the rows and the file must close with its end record, so a cut or
# thinned table fails.
def read_signoff_table(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = {}
    worst = {}
    last = None
    with open(path) as handle:
        for line, text in enumerate(handle, 1):
            fields = text.rstrip("\n").split("\t")
            if not RECORD.match(fields[0]):
                raise InputError(f"{path}:{line}: unparsed line '{text.strip()[:80]}'")
            last = fields[0]
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in CHECKS:
                    raise InputError(f"{path}:{line}: unparsed line '{text.strip()}'")
                worst[CHECKS[fields[1]]] = number(fields[2], path, line)
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in CHECKS or not fields[5] or not fields[6]:
                raise InputError(f"{path}:{line}: unparsed line '{text.strip()[:80]}'")
            slack = number(fields[4], path, line)
            key = (plain_name(fields[5]), CHECKS[fields[1]])
            if key not in rows or slack < rows[key][0]:
                rows[key] = (slack, plain_name(fields[6]))
    if not rows:
        raise InputError(f"{path}: no slack rows")
    if last != "end":
        raise InputError(f"{path}: no end record, the table is cut short")
    for check in CHECKS.values():
        slacks = [slack for (_, row_check), (slack, _) in rows.items() if row_check == check]
        if check not in worst:
            raise InputError(f"{path}: no worst {check} record")
        if not slacks:
            raise InputError(f"{path}: no {check} slack rows")
        # The command's worst record and its rows can differ by some femtoseconds (14 fs on a
        # recovery row in shift mode at the fast corner).
        if abs(min(slacks) - worst[check]) > WORST_TOLERANCE_NS:
            raise InputError(f"{path}: worst {check} record {worst[check]:.6f}, "
                             f"but the worst slack row reads {min(slacks):.6f}")
    return rows


# CLASSES
def is_port(name):
    return "/" not in name


def instance(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def endpoint_class(mode, endpoint, startpoint):
    ends = (endpoint, startpoint)
    if any(instance(name).startswith("u_crossing.") or CROSSING_PORT.match(name) for name in ends):
        return "crossing"
    if instance(endpoint).endswith("u_macro"):
        return "SRAM inputs"
    if instance(startpoint).endswith("u_macro"):
        return "SRAM outputs"
    if any(is_port(name) for name in ends):
        return "ports"
    return "scan" if mode == "shift" else "flop to flop"


# STATISTICS
def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    return [sum(values) / len(values), percentile(values, TAIL_SHARE), max(values)]


def class_figures(rows):
    signoff = [row[0] for row in rows]
    worst = min(signoff)
    near = [row for row in rows if row[0] <= worst + NEAR_NS]
    figures = [len(rows), min(row[1] for row in rows), min(row[2] for row in rows), worst, len(near)]
    for subset in (near, rows):
        for column in (1, 2):
            figures += spread([row[0] - row[column] for row in subset])
    return figures


def write_trace(args):
    try:
        if len(args.runs) != 1 or args.runs[0].startswith("shift") or not args.runs[0].endswith(":slow"):
            raise InputError(f"--trace takes one slow functional run, not {' '.join(args.runs)}")
        mode, _, corner = args.runs[0].partition(":")
        view = tcl_dict(args.settings, "corner_views")[corner][0]
        signoff = read_signoff_table(os.path.join(args.signoff, "timing", mode.split("_")[0], view, "sta.tsv"))
        traced = traced_endpoints(mode, signoff)
        with open(args.trace, "w") as handle:
            for name in CLASSES:
                for endpoint in traced.get(name, []):
                    handle.write(endpoint + "\n")
    except (InputError, OSError) as error:
        print(f"slack correlation: FAIL, {error}")
        return 1
    counts = ", ".join(f"{len(traced[name])} {name}" for name in CLASSES if name in traced)
    print(f"slack correlation: {mode} {corner} endpoints to trace: {counts}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="out folder of a whole sign-off run")
    parser.add_argument("--tables", required=True, help="folder of the flow's MODE_CORNER_{nominal,scaled}.tsv")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE:CORNER")
    parser.add_argument("--report")
    parser.add_argument("--csv")
    parser.add_argument("--trace", help="write the endpoints to trace for the one slow functional run, then stop")
    args = parser.parse_args()
    if args.trace:
        return write_trace(args)
    if not args.report or not args.csv:
        parser.error("--report and --csv are needed unless --trace is given")

    # JOIN
    results = []
    summaries = []
    gaps = []
    try:
        views = tcl_dict(args.settings, "corner_views")
        scales = tcl_dict(args.settings, "corner_rc_scale")
        for run in args.runs:
            mode, _, corner = run.partition(":")
            if corner not in views:
                raise InputError(f"run {run}: corner {corner} is not in corner_views")
            view = views[corner][0]
            # A grade's functional mode (func_150) is the func mode of that grade's sign-off run.
            signoff_mode = mode.split("_")[0]
            signoff = read_signoff_table(os.path.join(args.signoff, "timing", signoff_mode, view, "sta.tsv"))
            nominal = read_flow_table(os.path.join(args.tables, f"{mode}_{corner}_nominal.tsv"))
            scaled = read_flow_table(os.path.join(args.tables, f"{mode}_{corner}_scaled.tsv"))

            every = set(signoff) | set(nominal) | set(scaled)
            joined = set(signoff) & set(nominal) & set(scaled)
            unmatched = sorted(every - joined)
            share = len(unmatched) / len(every)
            moved = sum(1 for key in joined if nominal[key][1] != signoff[key][1])
            summaries.append((mode, corner, view, joined, unmatched, share, moved))
            if share > UNMATCHED_LIMIT:
                raise InputError(f"{mode} {corner}: {len(unmatched)} of {len(every)} endpoints unmatched "
                                 f"({100 * share:.2f}%), first {' '.join(unmatched[0])}")

            grouped = {}
            for key in joined:
                group = (key[1], endpoint_class(mode, key[0], signoff[key][1]))
                grouped.setdefault(group, []).append((signoff[key][0], nominal[key][0], scaled[key][0]))
            unlisted = [group for group in grouped if group[1] not in CLASSES]
            if unlisted:
                raise InputError(f"{mode} {corner}: class {unlisted[0][1]} has endpoints but no table row")
            if mode != "shift" and corner == "slow":
                gaps.append((mode, corner, gap_rows(args.tables, mode, corner, signoff, nominal, scaled)))
            for check in CHECKS.values():
                if not any(group[0] == check for group in grouped):
                    raise InputError(f"{mode} {corner}: no {check} endpoints joined")
                for name in CLASSES:
                    rows = grouped.get((check, name), [])
                    if not rows:
                        continue
                    figures = class_figures(rows)
                    if figures[0] == 0 or not all(math.isfinite(value) for value in figures):
                        raise InputError(f"{mode} {corner} {check} {name}: empty class table")
                    results.append([mode, corner, view, check, name, *figures])
    except (InputError, OSError) as error:
        print(f"slack correlation: FAIL, {error}")
        return 1

    # REPORT
    factors = ", ".join(f"{corner} {scales[corner][0]}" for corner in scales)
    notes = (f"Flow (nominal) is the flow's timer on its nominal extraction, and flow (scaled) the same extraction "
             f"with its capacitance scaled by corner_rc_scale ({factors}). Setup rows cover setup, recovery and output "
             f"setup checks, and hold rows cover hold, removal and output hold. Each endpoint is taken at its worst "
             f"path. A difference is sign-off minus flow at one endpoint in ns, so it is negative where sign-off "
             f"reads less slack than the flow. p1 is the 1st percentile of the differences. Near endpoints are those "
             f"whose sign-off slack lies within {NEAR_NS:.1f} ns of the worst sign-off slack of their class.")
    lines = ["Flow to sign-off slack correlation", "",
             f"Sign-off tables: {os.path.join(args.signoff, 'timing', 'MODE', 'CORNER', 'sta.tsv')}",
             f"Flow tables: {os.path.join(args.tables, 'MODE_CORNER_nominal.tsv')} and _scaled.tsv", "",
             *textwrap.wrap(notes, 110), "",
             "Classes, on sign-off's worst path at each endpoint, the first match wins:"]
    lines += [f"  {name:<13} {rule}" for name, rule in CLASS_RULES]

    lines += ["", "Join:"]
    for mode, corner, view, joined, unmatched, share, moved in summaries:
        counts = " and ".join(f"{sum(1 for key in joined if key[1] == check)} {check}" for check in CHECKS.values())
        lines.append(f"  {mode:<8} {corner:<4} {view:<16} {counts} endpoints joined, {len(unmatched)} unmatched "
                     f"({100 * share:.2f}%), {moved} with another startpoint in the flow")
        lines += [f"    unmatched {endpoint} {check}" for endpoint, check in unmatched[:5]]

    def numbers(values):
        return " ".join(f"{value:7.3f}" for value in values)

    head = f"{'mode':<8} {'corner':<6} {'check':<5} {'class':<12} {'count':>6}"
    diff_head = f"{'sign-off - nominal':^23}  {'sign-off - scaled':^23}"
    diff_columns = f"{'mean':>7} {'p1':>7} {'max':>7}  {'mean':>7} {'p1':>7} {'max':>7}"
    lines += ["", f"Near endpoints (sign-off within {NEAR_NS:.1f} ns of the class's worst), ns",
              f"{'':<41} {'worst slack':^26} {'':>6}  {diff_head}",
              f"{head} {'nominal':>8} {'scaled':>8} {'signoff':>8} {'near':>6}  {diff_columns}"]
    for row in results:
        mode, corner, _, check, name, count, worst_nominal, worst_scaled, worst_signoff, near = row[:10]
        lines.append(f"{mode:<8} {corner:<6} {check:<5} {name:<12} {count:6d} {worst_nominal:8.3f} "
                     f"{worst_scaled:8.3f} {worst_signoff:8.3f} {near:6d}  {numbers(row[10:13])}  {numbers(row[13:16])}")
    lines += ["", "All endpoints, ns", f"{'':<41}  {diff_head}", f"{head}  {diff_columns}"]
    for row in results:
        mode, corner, _, check, name, count = row[:6]
        lines.append(f"{mode:<8} {corner:<6} {check:<5} {name:<12} {count:6d}  "
                     f"{numbers(row[16:19])}  {numbers(row[19:22])}")

    for mode, corner, rows in gaps:
        lines += ["", f"Worst {GAP_ROWS} sign-off setup endpoints of each class, {mode} {corner}: the scaled extraction "
                  f"less the nominal one, by part of the path, ns",
                  f"{'class':<12} {'signoff':>8} {'nominal':>8} {'scaled':>8}  {'launch':>7} {'cells':>7} {'wires':>7} "
                  f"{'capture':>7}  endpoint"]
        for name in CLASSES:
            group = [row for row in rows if row[0] == name]
            for row in group:
                lines.append(f"{name:<12} " + " ".join(f"{value:8.3f}" for value in row[2:5]) + "  " +
                             " ".join(f"{value:+7.3f}" for value in row[5:9]) + f"  {row[1]}{'' if row[9] else ' *'}")
            same = [row for row in group if row[9]]
            if same:
                totals = [sum(row[index] for row in same) / len(same) for index in range(5, 9)]
                lines.append(f"{name:<12} {'mean':>26}  " + " ".join(f"{value:+7.3f}" for value in totals) +
                             f"  over {len(same)} of {len(group)} whose worst path starts alike in both")
        lines.append("* the worst path starts at another register in the scaled extraction, so its parts differ")

    columns = ["mode", "corner", "signoff_corner", "check", "class", "endpoints", "worst_nominal_ns",
               "worst_scaled_ns", "worst_signoff_ns", "near_endpoints"]
    for subset in ("near", "all"):
        for flow in ("nominal", "scaled"):
            columns += [f"{subset}_{flow}_diff_{figure}_ns" for figure in ("mean", "p1", "max")]
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(columns)
            for row in results:
                writer.writerow([f"{v:.6f}" if isinstance(v, float) else v for v in row])
    except OSError as error:
        print(f"slack correlation: FAIL, {error}")
        return 1
    print("\n".join(lines))
    print(f"slack correlation: PASS, {len(results)} class rows over {len(summaries)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
