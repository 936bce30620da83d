#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# STAT1 moves 15 um north, which narrows its channel to STAT0 by as much.
placements = re.findall(r"^\s*- (\S*stat\S*) RM_IHPSG13_1P_256x64\S* \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M | re.I)
stat = sorted((p for p in placements if "grid" not in p[0].lower()), key=lambda p: p[0])
name, x, y, orient = stat[1]
moved = f"+ FIXED ( {x} {int(y) + 15 * unit} ) {orient} ;"
text = re.sub(rf"(- {re.escape(name)} \S+ )\+ FIXED \( {x} {y} \) {orient} ;", lambda m: m.group(1) + moved, text, count=1)

# scan_in[0] moves to x = 300 um, over STAT0.
text, count = re.subn(r"(- scan_in\[0\] [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                      lambda m: f"{m.group(1)}{300 * unit}{m.group(3)}", text, count=1)
if count != 1:
    sys.exit("scan_in[0] not found")

with open(target, "w") as handle:
    handle.write(text)
print(f"moved {name} north by 15 um and scan_in[0] to x = 300 um in {target}")
