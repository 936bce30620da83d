#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: drop_reset.py FOLDER RTL_FILE...")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

dropped = 0
for source in sys.argv[2:]:
    with open(source) as handle:
        text = handle.read()
    # The output skid buffer loses the reset of m_axis_tvalid.
    if os.path.basename(source) == "ccm_apply_skid.sv":
        text, dropped = re.subn(r"(if \(!rst_n\) begin\n)\s*m_axis_tvalid <= 1'b0;\n", r"\1", text, count=1)
    target = os.path.join(folder, os.path.basename(source))
    with open(target, "w") as handle:
        handle.write(text)
    print(target)

if dropped != 1:
    sys.exit("the reset of m_axis_tvalid was not found")
