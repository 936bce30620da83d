#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CLOCKS = ["clk_pix"] * 8 + ["clk_fab"]
HEADER = re.compile(r"^chain\s+clock\s+flops\s+last flop$")
ROW = re.compile(r"^(\d+)\s+(clk_pix|clk_fab)\s+(\d+)\s+\S+$")
RESULT = re.compile(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)$")


def read_chains(path):
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        sys.exit(f"{path}: no header line")
    lengths = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}: unparsed line: {line}")
        index, clock, flops = int(match[1]), match[2], int(match[3])
        if index >= len(CLOCKS) or index in lengths or clock != CLOCKS[index] or flops < 1:
            sys.exit(f"{path}: chain {index} on {clock} with {flops} flops is not expected")
        lengths[index] = flops
    if sorted(lengths) != list(range(len(CLOCKS))):
        sys.exit(f"{path}: lists chains {sorted(lengths)}, expected 0 to {len(CLOCKS) - 1}")
    return [lengths[k] for k in range(len(CLOCKS))]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--chains", required=True, help="the stitching report with the chain lengths")
    parser.add_argument("--files", required=True, help="source list to write for the simulator")
    parser.add_argument("--log", required=True)
    parser.add_argument("sources", nargs="+", help="cell models, memories, netlist and testbench, in order")
    parser.add_argument("--sim", nargs=argparse.REMAINDER, required=True, help="simulator command, last")
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    for source in args.sources:
        if not os.path.isfile(source):
            sys.exit(f"missing source {source}")
    with open(args.files, "w") as files:
        files.write("\n".join(args.sources) + "\n")

    command = args.sim + [f"+length{k}={length}" for k, length in enumerate(lengths)]
    with open(args.log, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(args.log) as log:
        text = log.read()

    results = {}
    for line in text.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[1:]]

    print(f"{'chain':<6}{'clock':<9}{'length':>7}{'checked':>9}{'mismatches':>12}  first mismatch")
    faults = []
    for k, length in enumerate(lengths):
        if k not in results:
            faults.append(f"chain {k}: no result in the log")
            continue
        simulated, checked, mismatches, first = results[k]
        print(f"{k:<6}{CLOCKS[k]:<9}{length:>7}{checked:>9}{mismatches:>12}  "
              f"{'after edge ' + str(first) if first >= 0 else '-'}")
        if simulated != length or mismatches or checked < length:
            faults.append(f"chain {k}: {mismatches} of {checked} bits wrong at scan_out")
    if run.returncode != 0:
        faults.append(f"the simulator exited with {run.returncode}")
    if not re.search(r"^SCAN PASS$", text, re.MULTILINE):
        faults.append("the testbench did not print SCAN PASS")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan shift: FAIL, see {args.log}")
        return 1
    print(f"scan shift: PASS, {len(lengths)} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
