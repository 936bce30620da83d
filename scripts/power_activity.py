#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

KIT_VIEWS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
SAIF_BIT = re.compile(r"^(\s*\((\S+) \(T0 )(\d+)(\) \(T1 )(\d+)(\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC )(\d+)(\)\))$")

# The window opens and closes between time slots of the simulation, and both SAIF files count from
# the window's start. A trace file starts every bit at 0, so its first sample counts a toggle on
# each bit that is 1 there; the second file, closed right after that sample, has exactly those bits.
HARNESS = r"""
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include "V{top}.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {{
    auto context = std::make_unique<VerilatedContext>();
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    auto top = std::make_unique<V{top}>(context.get(), "");
    VerilatedSaifC window;
    VerilatedSaifC start;
    top->trace(&window, 99);
    top->trace(&start, 99);

    const double unit_ns = std::pow(10.0, context->timeprecision() + 9);
    const uint64_t from = std::llround(std::atof(std::getenv("POWER_FROM_NS")) / unit_ns);
    const bool to_end = std::getenv("POWER_TO_NS")[0] == '\0';
    const uint64_t to = to_end ? UINT64_MAX : std::llround(std::atof(std::getenv("POWER_TO_NS")) / unit_ns);
    bool opened = false;
    bool closed = false;
    uint64_t last_dump = 0;

    top->eval();
    while (true) {{
        const uint64_t now = context->time();
        if (opened && !closed && now - from > last_dump) {{
            last_dump = now - from;
            window.dump(last_dump);
        }}
        const bool more = !context->gotFinish() && top->eventsPending();
        const uint64_t next = more ? top->nextTimeSlot() : now;
        if (!opened && (next > from || !more) && now <= from) {{
            window.open(std::getenv("POWER_SAIF"));
            start.open(std::getenv("POWER_SAIF_START"));
            window.dump(0);
            start.dump(0);
            start.close();
            opened = true;
        }}
        if (opened && !closed && (next > to || !more)) {{
            const uint64_t end = (to_end || !more) ? now : to;
            if (end - from > last_dump) {{
                last_dump = end - from;
                window.dump(last_dump);
            }}
            window.close();
            closed = true;
            std::printf("SAIF window %.3f ns to %.3f ns\n", from * unit_ns, end * unit_ns);
            if (!more && !to_end && now < to) {{
                std::printf("SAIF window ends at %.3f ns, after the run\n", to * unit_ns);
            }}
        }}
        if (!more) break;
        context->time(next);
        top->eval();
    }}
    top->final();
    if (!opened) std::printf("SAIF window opens after the run\n");
    std::fflush(stdout);
    return context->gotFinish() ? 0 : 3;
}}
"""


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def run_logged(command, log_path, env=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    with open(log_path) as log:
        return result.returncode, log.read()


def build_bench(args, sources, folder, top):
    harness = os.path.join(folder, "harness.cpp")
    with open(harness, "w") as out:
        out.write(HARNESS.format(top=top))
    command = [args.verilator, "--cc", "--exe", "--build", "-j", str(args.threads), "--timing",
               "--trace-saif", "--trace-underscore", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
               "--top-module", top, "-Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources + [harness]
    status, text = run_logged(command, os.path.join(folder, "build.log"))
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the bench did not build, see {folder}/build.log")
    return binary


def simulate(args, binary, folder, period_ns):
    saif = os.path.join(folder, f"{args.name}.saif")
    saif_start = os.path.join(folder, f"{args.name}_start.saif")
    for path in (saif, saif_start):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, POWER_SAIF=saif, POWER_SAIF_START=saif_start,
               POWER_FROM_NS=str(args.from_ns), POWER_TO_NS="" if args.to_ns is None else str(args.to_ns))
    command = [binary, f"+test={args.run}", f"+period_ns={period_ns:g}", f"+verilator+seed+{args.seed}",
               "+verilator+rand+reset+2"] + args.plusargs
    log_path = os.path.join(folder, f"{args.name}_sim.log")
    status, text = run_logged(command, log_path, env)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if status != 0:
        fail(f"the simulation exited with {status}, see {log_path}")
    if "BENCH FAIL" in lines or not any(line == "BENCH PASS" for line in lines):
        fail(f"the bench did not pass, see {log_path}")
    if any(line.startswith("SAIF window ends") or line.startswith("SAIF window opens") for line in lines):
        fail(f"the window lies outside the run, see {log_path}")
    window = [re.match(r"^SAIF window ([0-9.]+) ns to ([0-9.]+) ns$", line) for line in lines]
    window = [match for match in window if match]
    if len(window) != 1:
        fail(f"the simulation reported no SAIF window, see {log_path}")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
        if match:
            figures[match[1]] = float(match[2])
    run_line = next((line for line in lines if line.startswith(f"run {args.run}:")), "")
    return saif, saif_start, float(window[0][1]), float(window[0][2]), figures, run_line, log_path


# Takes the first sample's toggle off every bit that was 1 at the window's start, and counts the
# bits and toggles under the scope. The writer indents an instance's closing parenthesis as deep
# as the instance itself.
def correct_saif(saif, saif_start, scope):
    with open(saif) as window_file, open(saif_start) as start_file:
        window_lines = window_file.read().splitlines()
        start_lines = start_file.read().splitlines()
    if len(window_lines) != len(start_lines):
        fail(f"{saif} and {saif_start} differ in length")
    duration = None
    timescale = None
    instances = []
    bits = 0
    toggles = 0
    corrected = 0
    out = []
    for window_line, start_line in zip(window_lines, start_lines):
        stripped = window_line.strip()
        indent = len(window_line) - len(window_line.lstrip(" "))
        if stripped.startswith("(DURATION "):
            duration = int(stripped.split()[1].rstrip(")"))
        elif stripped.startswith("(TIMESCALE "):
            timescale = stripped.split()[1].rstrip(")")
        elif stripped.startswith("(INSTANCE "):
            instances.append((indent, stripped.split(None, 1)[1]))
        elif stripped == ")" and instances and instances[-1][0] == indent:
            instances.pop()
        match = SAIF_BIT.match(window_line)
        if match:
            start = SAIF_BIT.match(start_line)
            if not start or start[2] != match[2]:
                fail(f"{saif} and {saif_start} differ at {match[2]}")
            count = int(match[7]) - int(start[7])
            if count < 0:
                fail(f"{saif}: {match[2]} has fewer toggles than at its start")
            corrected += int(start[7])
            if [name for _, name in instances[:len(scope)]] == scope:
                bits += 1
                toggles += count
            window_line = f"{match[1]}{match[3]}{match[4]}{match[5]}{match[6]}{count}{match[8]}"
        out.append(window_line)
    with open(saif, "w") as window_file:
        window_file.write("\n".join(out) + "\n")
    units_ns = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}
    if duration is None or timescale not in units_ns:
        fail(f"{saif}: no DURATION or no known TIMESCALE")
    return duration * units_ns[timescale], bits, toggles, corrected


def report_power(args, folder, saif):
    command = shlex.split(args.pnr) + [args.tcl]
    report_json = os.path.join(folder, f"{args.name}_power.json")
    if os.path.exists(report_json):
        os.remove(report_json)
    env = dict(os.environ, POWER_LIBERTY=" ".join(args.liberty), POWER_DATABASE=args.database,
               POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_SCOPE=args.scope, POWER_SAIF=saif,
               POWER_JSON=report_json)
    log_path = os.path.join(folder, f"{args.name}_power.log")
    status, text = run_logged(command, log_path, env)
    if status != 0:
        print("\n".join(text.splitlines()[-20:]))
        fail(f"the power session exited with {status}, see {log_path}")
    block = re.search(r"^ANNOTATION BEGIN\n(.*?)^ANNOTATION END$", text, re.MULTILINE | re.DOTALL)
    if not block:
        fail(f"no activity annotation report in {log_path}")
    sources = {}
    for line in block[1].splitlines():
        match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
        if not match:
            fail(f"{log_path}: unparsed annotation line: {line}")
        sources[match[1]] = int(match[2])
    if "saif" not in sources or "unannotated" not in sources:
        fail(f"{log_path}: the annotation report lacks the saif or unannotated count")
    if not os.path.isfile(report_json):
        fail(f"the power session wrote no {report_json}")
    with open(report_json) as source:
        groups = json.load(source)
    for group in GROUPS:
        if group not in groups or set(groups[group]) != {"internal", "switching", "leakage", "total"}:
            fail(f"{report_json}: no figures of the group {group}")
    return sources, groups, log_path


def main():
    parser = argparse.ArgumentParser(description="Power of the final layout with the activity of one bench run.")
    parser.add_argument("run", help="the bench run, as in +test=NAME")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the window; default the run's start")
    parser.add_argument("--to-ns", type=float, help="end of the window; default the run's end")
    parser.add_argument("--name", help="name of the results in the output folder; default the run's")
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN"), help="layout tool command; default $PNR_RUN")
    parser.add_argument("--tcl", default="scripts/power_report.tcl")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--netlist", default="build/flow/final/ccm.v")
    parser.add_argument("--database", default="build/flow/final/ccm.odb")
    parser.add_argument("--spef", default="build/flow/final/ccm_typ.spef")
    parser.add_argument("--sdc", default="constraints/ccm_func.sdc")
    parser.add_argument("--cells", default="build/checks/cells.v", help="cell models written from Liberty")
    parser.add_argument("--models", nargs="+", default=["tb/cells/sg13g2_slgcp_1.sv"] +
                        [os.path.join(SRAM_MODELS, name) for name in
                         ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [f"{macro}.v" for macro in MACROS]])
    parser.add_argument("--liberty", nargs="+", default=[f"{KIT_VIEWS}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"] +
                        [f"build/flow/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--scope", default="ccm_tb/dut", help="the design's instance in the SAIF")
    parser.add_argument("--min-annotated", type=float, default=90.0, help="least share of pins annotated, in %%")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for the bench")
    args = parser.parse_args()
    args.name = args.name or args.run

    if not args.pnr:
        fail("no layout tool command: give --pnr or set PNR_RUN")
    if args.to_ns is not None and args.to_ns <= args.from_ns:
        fail(f"the window {args.from_ns:g} to {args.to_ns:g} ns is empty")
    with open(args.design) as source:
        design = json.load(source)
    top = design["bench"]["top"]
    period_ns = design["clocks"][0]["period_ns"]
    bench = design["bench"]["files"]
    sources = [args.cells] + args.models + [args.netlist] + bench
    inputs = sources + [args.database, args.spef, args.sdc, args.tcl] + args.liberty
    for case in design["bench"]["data"]:
        inputs += [os.path.join(case, f"{args.run}.program.hex"), os.path.join(case, f"{args.run}.expected.hex")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, f"{args.name}.txt")
    if os.path.exists(table):
        os.remove(table)
    binary = build_bench(args, sources, args.out, top)
    saif, saif_start, window_from, window_to, figures, run_line, sim_log = simulate(args, binary, args.out, period_ns)

    duration_ns, bits, toggles, corrected = correct_saif(saif, saif_start, args.scope.split("/"))
    if bits == 0 or toggles == 0:
        fail(f"{saif} holds no activity under {args.scope}: {bits} bits, {toggles} toggles")
    if abs(duration_ns - (window_to - window_from)) > 0.01:
        fail(f"{saif} lasts {duration_ns:g} ns, the window {window_to - window_from:g} ns")

    sources_count, groups, power_log = report_power(args, args.out, saif)
    total_pins = sum(sources_count.values())
    annotated = sources_count["saif"]
    share = 100.0 * annotated / total_pins if total_pins else 0.0

    window_ns = window_to - window_from
    corner = os.path.basename(args.liberty[0]).replace(".lib", "").replace("sg13g2_stdcell_", "")
    lines = [f"run {args.run}, window {window_from:.3f} to {window_to:.3f} ns ({window_ns:.3f} ns), "
             f"corner {corner}, constraints {os.path.basename(args.sdc)}",
             f"bench: {run_line}",
             f"activity: {annotated} of {total_pins} pins from the SAIF ({share:.1f} %), "
             f"{toggles} toggles on {bits} bits under {args.scope}, "
             f"{corrected} first-sample toggles taken off",
             "", f"{'group':<15}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>11}"]
    for group in GROUPS:
        row = groups[group]
        lines.append(f"{group.lower():<15}{row['internal'] * 1e3:>13.4f}{row['switching'] * 1e3:>14.4f}"
                     f"{row['leakage'] * 1e3:>12.4f}{row['total'] * 1e3:>11.4f}")
    energy_nj = groups["Total"]["total"] * window_ns
    lines += ["", f"energy over the window: {energy_nj:.1f} nJ"]
    for name in sorted(figures):
        lines.append(f"bench figure {name}: {figures[name]:g}")
    if "load_from_ns" in figures and "load_to_ns" in figures and \
            (abs(figures["load_from_ns"] - window_from) > 1 or abs(figures["load_to_ns"] - window_to) > 1):
        lines.append("note: the window is not the load window that the run prints")
    lines.append(f"logs: {sim_log}, {power_log}")
    with open(table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if share < args.min_annotated:
        fail(f"only {share:.1f} % of the pins are annotated from the SAIF, at least {args.min_annotated:g} % needed")
    print(f"power: PASS, {groups['Total']['total'] * 1e3:.2f} mW on the run {args.run}, written to {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
