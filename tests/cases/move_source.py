#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The second VDD source moves one strap pair east (W/24 of the core, about 108 um).
block = re.search(r"sources\.VDD = \[(.*?)\n\]", text, re.S)
if not block:
    sys.exit("no VDD sources in " + source)
entries = re.findall(r'\["TopMetal1", (-?[\d.]+), (-?[\d.]+)\]', block.group(1))
if len(entries) < 2:
    sys.exit("fewer than two VDD sources in " + source)
x, y = entries[1]
moved = f'["TopMetal1", {float(x) + 107.9:.3f}, {y}]'
text = text.replace(f'["TopMetal1", {x}, {y}]', moved, 1)

with open(target, "w") as handle:
    handle.write(text)
print(f"moved the VDD source at ({x}, {y}) to {moved} in {target}")
