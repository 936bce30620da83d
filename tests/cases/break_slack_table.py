#!/usr/bin/env python3
import argparse
import glob
import os
import shutil
import sys

DEFAULT_TABLES = {"garble": "func/slow_1p08V_125C", "drop": "shift/fast_1p32V_m40C", "worst": "func/slow_1p08V_125C"}


def main():
    parser = argparse.ArgumentParser(description="copy the timing tables of a sign-off run with one fault")
    parser.add_argument("--fault", choices=sorted(DEFAULT_TABLES), required=True)
    parser.add_argument("--table", help="MODE/CORNER of the table to break")
    parser.add_argument("signoff")
    parser.add_argument("out")
    args = parser.parse_args()
    target = os.path.join(args.out, "timing", args.table or DEFAULT_TABLES[args.fault], "sta.tsv")

    # COPY
    sources = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*", "sta.tsv")))
    if not sources:
        print(f"no timing tables in {args.signoff}")
        return 1
    for source in sources:
        copy = os.path.join(args.out, os.path.relpath(source, args.signoff))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(source, copy)
    if not os.path.isfile(target):
        print(f"no table {target}")
        return 1

    # FAULT
    # The middle slack row loses its last three fields; for drop every slack row goes; for worst the
    # worst setup record reads 0.01 ns more than the worst setup row.
    with open(target) as handle:
        lines = handle.readlines()
    rows = [index for index, text in enumerate(lines) if text.startswith("slack\t")]
    if not rows:
        print(f"no slack rows in {target}")
        return 1
    if args.fault == "garble":
        index = rows[len(rows) // 2]
        lines[index] = "\t".join(lines[index].split("\t")[:4]) + "\n"
        print(f"garbled line: {target}:{index + 1}")
    elif args.fault == "drop":
        lines = [text for text in lines if not text.startswith("slack\t")]
        print(f"dropped slack rows: {target}")
    else:
        records = [index for index, text in enumerate(lines) if text.startswith("worst\tmax\t")]
        if len(records) != 1:
            print(f"no single worst setup record in {target}")
            return 1
        index = records[0]
        lines[index] = f"worst\tmax\t{float(lines[index].split(chr(9))[2]) + 0.01:.6f}\n"
        print(f"moved worst setup record: {target}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
