#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

# Every row of the first macro by name goes, so the report meets an SRAM without neighbours.
macros = sorted({line.split(",", 1)[0] for line in lines[1:]})
if not macros:
    sys.exit("no macro rows in " + source)
kept = [line for line in lines[1:] if line.split(",", 1)[0] != macros[0]]
with open(target, "w") as handle:
    handle.write(lines[0])
    handle.writelines(kept)
print(f"dropped macro: {macros[0]} ({len(lines) - 1 - len(kept)} rows) from {target}")
