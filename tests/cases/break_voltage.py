#!/usr/bin/env python3
import argparse
import os
import re
import shutil

FAULTS = ("column", "line", "empty", "taps")

parser = argparse.ArgumentParser(description="Copy a sign-off run's IR inputs with one fault in them.")
parser.add_argument("signoff")
parser.add_argument("config")
parser.add_argument("target")
parser.add_argument("--fault", choices=FAULTS, default="column")
args = parser.parse_args()

# UNCHANGED INPUTS
# The large files are linked, not copied; only the file with the fault is written.
if os.path.isdir(args.target):
    shutil.rmtree(args.target)
for folder in ("ir", "power"):
    os.makedirs(os.path.join(args.target, folder))
kept = ["report.json", "power/instances.tsv", "ir/VDD.log", "ir/VSS.log", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"]
broken_file = {"column": "ir/VDD.voltage.csv", "line": "ir/VSS.voltage.csv", "empty": "ir/VDD.voltage.csv"}.get(args.fault)
for name in kept:
    if name != broken_file:
        os.symlink(os.path.abspath(os.path.join(args.signoff, name)), os.path.join(args.target, name))
with open(args.config) as handle:
    config = handle.read()

# FAULT
source = os.path.join(args.signoff, broken_file) if broken_file else None
target = os.path.join(args.target, broken_file) if broken_file else None
if args.fault == "column":
    # The Voltage column is cut off every line.
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            writer.write(line.rstrip("\n").rsplit(",", 1)[0] + "\n")
    print(f"{target}: last column removed")
elif args.fault == "line":
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            if number == 1000:
                line = re.sub(r",[^,]*$", ",1.1987e-3V\n", line)
            writer.write(line)
    print(f"{target}: line 1000 has a voltage with a unit")
elif args.fault == "empty":
    open(target, "w").close()
    print(f"{target}: empty")
else:
    config, count = re.subn(r"(sources\.VDD = \[\s*\n)\s*\[[^\]]*\],\s*\n", r"\1", config, count=1)
    if count != 1:
        raise SystemExit(f"{args.config}: no sources.VDD list")
    print(f"{args.target}/ccm.toml: the first VDD tap removed")

with open(os.path.join(args.target, "ccm.toml"), "w") as handle:
    handle.write(config)
