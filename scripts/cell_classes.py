#!/usr/bin/env python3
"""Standard cells of a DEF by class, with their count and area from the LEF sizes."""
import argparse
import re
import sys

# The first rule that matches an instance decides its class: by master, then by the name that the
# flow gives to what it inserts.
RULES = [
    ("macros", lambda master, name: master.startswith("RM_IHPSG13")),
    ("fill", lambda master, name: re.match(r"sg13g2_(fill|decap)_", master)),
    ("flops", lambda master, name: re.match(r"sg13g2_(sdf|df|dll)", master)),
    ("clock gates", lambda master, name: "lgcp" in master),
    ("clock tree buffers", lambda master, name: name.startswith(("clkbuf_", "clkload", "clk_pix_", "clk_fab_"))),
    ("hold cells", lambda master, name: name.startswith("hold") or master.startswith("sg13g2_dlygate")),
    ("ties", lambda master, name: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda master, name: master.startswith("sg13g2_antenna")),
    ("repair buffers", lambda master, name: re.match(r"sg13g2_buf_", master)),
    ("inverters", lambda master, name: re.match(r"sg13g2_inv_", master)),
    ("logic", lambda master, name: True),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = float(fields[1]) * float(fields[3].rstrip(";"))
                elif macro and fields[:1] == ["END"] and fields[1:2] == [macro]:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    counts = {name: [0, 0.0] for name, _ in RULES}
    inside = False
    found = 0
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master not in sizes:
                print(f"cell classes: FAIL, no LEF size for {master} ({name})")
                return 1
            for label, rule in RULES:
                if rule(master, name):
                    counts[label][0] += 1
                    counts[label][1] += sizes[master]
                    break
            found += 1
    if found == 0:
        print(f"cell classes: FAIL, no components in {args.def_path}")
        return 1
    print(f"{'class':<20} {'cells':>8} {'area um2':>12}")
    for label, (count, area) in counts.items():
        print(f"{label:<20} {count:>8} {area:>12.1f}")
    cells = [(count, area) for label, (count, area) in counts.items() if label not in ("macros", "fill")]
    print(f"{'cells without fill':<20} {sum(c for c, _ in cells):>8} {sum(a for _, a in cells):>12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
