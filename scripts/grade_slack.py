#!/usr/bin/env python3
"""Worst sign-off slack by endpoint class, side by side for several sign-off runs.

Reads each run's timing tables (OUT/timing/MODE/CORNER/sta.tsv) with the reader and the endpoint classes of
scripts/slack_correlation.py, so that a grade's run and the specification's run on the same layout can be
compared class by class. A missing table, an unparsed or cut table, or a class with endpoints in one run and
none in another fails.
"""
import argparse
import os
import sys

from ir_map import InputError
from slack_correlation import CLASSES, endpoint_class, read_signoff_table

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def worst_by_class(folder, mode, corner):
    rows = read_signoff_table(os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv"))
    worst = {}
    for (endpoint, check), (slack, startpoint) in rows.items():
        key = (check, endpoint_class(mode, endpoint, startpoint))
        count, low = worst.get(key, (0, slack))
        worst[key] = (count + 1, min(low, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "SIGNOFF_OUT"),
                        help="a column: its name and the out folder of a whole sign-off run")
    parser.add_argument("--views", nargs="+", default=["func:slow", "func:fast", "shift:slow", "shift:fast"],
                        help="MODE:CORNER")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = [name for name, _ in args.run]
    width = max(9, *(len(name) for name in names))
    lines = ["Worst sign-off slack by endpoint class, ns (classes of scripts/slack_correlation.py)", ""]
    for name, folder in args.run:
        lines.append(f"  {name}: {folder}")
    lines += ["", f"{'mode':<6} {'corner':<6} {'check':<5} {'class':<12} {'ends':>6}  "
              + "  ".join(f"{name:>{width}}" for name in names)]
    try:
        for view in args.views:
            mode, _, corner = view.partition(":")
            if corner not in CORNERS:
                raise InputError(f"view {view}: corner {corner} is not one of {' '.join(CORNERS)}")
            tables = [worst_by_class(folder, mode, corner) for _, folder in args.run]
            for check in ("setup", "hold"):
                for name in CLASSES:
                    found = [table.get((check, name)) for table in tables]
                    if not any(found):
                        continue
                    if not all(found):
                        missing = names[found.index(None)]
                        raise InputError(f"{mode} {corner} {check} {name}: endpoints in one run, none in {missing}")
                    counts = sorted({count for count, _ in found})
                    ends = str(counts[0]) if len(counts) == 1 else f"{counts[0]}+"
                    lines.append(f"{mode:<6} {corner:<6} {check:<5} {name:<12} {ends:>6}  "
                                 + "  ".join(f"{slack:>+{width}.3f}" for _, slack in found))
    except (InputError, OSError) as error:
        print(f"grade slack: FAIL, {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"grade slack: PASS, {len(args.views)} views of {len(names)} runs in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
