#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_sdf\w+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_chain.py NETLIST BROKEN_NETLIST")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match[3])}
        if "SCD" in pins and "Q" in pins:
            flops.append((match, pins))
    by_q = {pins["Q"]: index for index, (_, pins) in enumerate(flops)}
    if len(flops) < 2:
        sys.exit("no scan flops found")

    # Take a link from the middle of the file: flop G feeds the scan input of flop F.
    # G then reads its own Q and F reads G's scan input, so the chain loses G.
    for index in range(len(flops) // 2, len(flops)):
        later = flops[index]
        earlier_index = by_q.get(later[1]["SCD"])
        if earlier_index is not None and earlier_index != index:
            break
    else:
        sys.exit("no flop reads another flop's Q on its scan input")
    earlier = flops[earlier_index]

    edits = []
    for (match, pins), new_net in ((later, earlier[1]["SCD"]), (earlier, later[1]["SCD"])):
        body = match[3]
        start = match.start(3)
        pin = re.search(r"\.SCD\(([^()]*?)\s*\)", body)
        edits.append((start + pin.start(1), start + pin.end(1), new_net))
        print(f"{match[2].strip()}: SCD {pins['SCD']} -> {new_net}")
    for begin, end, net in sorted(edits, reverse=True):
        text = text[:begin] + net + text[end:]

    with open(sys.argv[2], "w") as broken:
        broken.write(text)


if __name__ == "__main__":
    main()
