#!/usr/bin/env python3
import argparse
import re
import sys

SHIFT_NS = 1.0
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TABLES = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="m_axis_tdata[0]")
    parser.add_argument("--timing-type", default="rising_edge")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines(keepends=True)
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    start = next((i for i, line in enumerate(lines) if pin_line.match(line)), None)
    if start is None:
        sys.exit(f"break_liberty: no pin {args.pin} in {args.source}")

    # The first timing group of that type on the pin, found by its braces.
    depth = 0
    group = None
    for index in range(start, len(lines)):
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
            group = index
        if group is not None and re.match(rf"^\s*timing_type\s*:\s*{args.timing_type}\s*;", lines[index]):
            break
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            sys.exit(f"break_liberty: pin {args.pin} has no {args.timing_type} arc")

    # Its delay or constraint tables move by 1 ns; slew tables stay.
    moved = 0
    depth = 0
    table = False
    index = group
    while True:
        line = lines[index]
        if DELAY_TABLES.match(line):
            table = True
        elif table and line.strip().startswith(("values", '"')):
            head = line.find("values") + len("values") if "values" in line else 0
            text = line[head:]
            lines[index] = line[:head] + NUMBER.sub(lambda m: f"{float(m[0]) + SHIFT_NS:.5f}", text)
            moved += len(NUMBER.findall(text))
        if line.strip() == "}":
            table = False
        depth += line.count("{") - line.count("}")
        index += 1
        if depth == 0:
            break

    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print(f"moved arc: {args.pin} {args.timing_type}, {moved} values by {SHIFT_NS:+.3f} ns")


if __name__ == "__main__":
    main()
