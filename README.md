# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz with a 150 MHz speed grade on the same layout, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S15 (release 1.5; the 1.6 layout of S21 keeps its macros, pins and grid): STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north
to south, the crossing bus across the macro-free band between the west and east edges.*

## Status

Release 1.6 (tag `v1.6`) is current and signed off. It fixes a start of frame that swapped in a refit's grid and was
still dropped as a bank conflict, so that the frame's statistics and refit were lost. The refit now has one end that
every unit sees. The layout is built again with three flow changes that the new netlist needed at 150 MHz: setup
repair after the power recovery, a 0.20 ns setup margin on the global routes, and routed repair rounds of small gain.
Run S21, `make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8` in a clean checkout of `0038ced`, gave **SIGNOFF PASS for `ccm` (133 MHz,
30 checks) and for `ccm_150` (150 MHz, 30 checks)**, and the own checks, both equivalence proofs and the hand-off
`ccm-1.6` passed, on one DEF and GDS (SHA-256 `cb337f90...`, `215f43c8...`). Run S19 built the same files from `63f5281`. The figures below are
S19's sign-off figures, which S21 repeated; the commits after `0038ced` change documents, records and the solver's unit test only. The ECO
stage runs on every layout and on 1.6's found nothing to fix. No ECO script or metal patch belongs to an earlier
layout alone. Every release, its runs and its figures beside the release before are in the release notes in `doc/`,
and the fix with its runs in the run record *Refit end and the bank conflict*.

| target (specification) | limit | `ccm`, 133 MHz | `ccm_150`, 150 MHz | state |
|---|---|---|---|---|
| pixel clock setup, slow corner | 7.5 ns (6.666 ns for the grade) | +0.962 ns, TNS 0 | +0.128 ns, TNS 0 | met |
| fabric clock setup | 8.0 ns | within the worst slack above | same | met |
| scan shift, both clocks | 40 ns | +16.37 ns | same | met |
| hold, every corner | 50 ps uncertainty | +0.054 ns (fast corner) | same | met |
| `clk_pix` skew, every flop and SRAM pin | 0.6 ns | 359 / 262 / 200 ps (slow / typ / fast) | same tree | met |
| `clk_pix` insertion | 3.0 ns | 2.009 ns (slow) | same tree | met |
| static IR drop at virus power | 1.6% | 6.42 mV, 0.54% at 67.3 mW | 7.15 mV, 0.60% at 74.4 mW | met |
| static IR drop at 1.25 times (own) | 2% (24 mV) | 8.03 mV | 8.94 mV, 0.75% | met |
| DRC, LVS, antennas | no marker | 0, clean, 0 | same GDS | met |
| outline | 3:2, 52% | 4.567 mm2, 51.72% with cells and macros | same | met |
| throughput, latency | 1 pixel a clock, 16 cycles | 1000 per kcycle, 14 cycles | same RTL | met |
| crossing bus latency | exactly 2 fabric cycles | 2 | same | met |
| full-grid refit | under 86,400 cycles | 15,041 in the bench's `stream` case, to 64 cycles; 15,139 with every tile fitted (refit unit test) | same RTL | met |
| coverage | 90% lines and branches | 96.6%, 93.2% | same | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | same | met |
| synthesized cells | at most 62,000 | 49,060 | same | met |
| placed cells | about 31,000 (estimate) | 63,876 routed | same | corrected at trial synthesis (specification, section Sizing parameter) |

## Building and testing

The tool notes in `tools/` list the tools and their versions: synthesis, layout, equivalence and simulation, with
Verilator, OpenROAD, KLayout, Yosys, SymbiYosys and Python 3, and the `signoff` command, the project's sign-off,
which the project needs (`make tools-check` finds them all). The PDK is IHP SG13G2 from `$PDK_ROOT`. `build/` must
link to a folder outside the checkout (for example under `/var/cache`). CI runs `.ci/run`, which calls the test
command:

    make ci

It runs the model's self-check, unit tests, sign-off of lock, design, bench, coverage and mutants, the flow through
placement, the placed netlist's equivalence proof, the early sign-off and the floorplan check.

| target | what it does |
|---|---|
| `make final` | the layout from RTL to the final DEF and GDS, ECO stage included |
| `make signoff` | `make final`, the hand-off views, the sign-off command with `signoff/ccm.toml` and `signoff/ccm_150.toml`, then the own checks and `make handoff` |
| `make handoff` | the hand-off folder `build/flow/handoff/ccm-1.6` with its manifest |
| `make slack-correlation` | the flow's slack against sign-off's by endpoint class at 133 and 150 MHz |
| `make grade-slack`, `make wire-load` | worst slack by class at both periods; the wire's share of the worst paths' load |
| `make stream-power`, `make formal` | power with pixels streaming; the proofs behind the surviving mutants |

## Hand-off

Both grades share the GDS, the abstract LEF, the netlist and the SPEF of each corner. The 133 MHz specification
takes `ccm_slow.lib`, `ccm_typ.lib`, `ccm_fast.lib` and `ccm_func.sdc`; the 150 MHz grade takes
`ccm_func_150_slow.lib`, `_typ.lib`, `_fast.lib` and `ccm_func_150.sdc`; scan shift takes `ccm_shift_slow.lib`,
`ccm_shift_fast.lib` and `ccm_shift.sdc` in both. `manifest.txt` ties every file to the frozen database and names
both sign-off runs (`runs/ccm-1.6-manifest.txt`). The clock pins load 10.2 to 11.0 fF (`clk_pix`) and 11.7 to 12.1 fF
(`clk_fab`) in the Liberty models (integration notes, Clocks). The block is handed over without metal fill. Pins, taps, clock
insertion, resets and the limits of the views are in the integration notes.

## Open items

Closed: every target above at both periods, the hand-off of both grades, the slack correlation at both periods, the
refit that never ended after a start of frame on the cycle after its last grid write, and the start of frame that
swapped in a refit's grid and was dropped as a bank conflict. Nothing is pending in `signoff/pending`, and no check
needed a `tool:` row. Known and not covered:

- Hold +0.054 ns at the fast corner, against 1.5's +0.071 ns and 1.3's +0.101 ns; which endpoints moved was not traced (run record *Refit end and the bank conflict*).
- Cell area 1,049,964 um2, 12,007 um2 above 1.5, from the 0.20 ns setup margin on the global routes (run record *Refit end and the bank conflict*).
- `clk_pix` skew 262 and 200 ps at the typical and fast corners against 244 and 176 ps in 1.5, and `clk_fab` skew 76, 71 and 68 ps against 48, 55 and 59 ps in 1.4 (release notes, Release 1.6).
- 436 of the 592 hold cells are in the SRAM input class (physical design notes, Clock trees).
- The refit unit test runs 192 x 64 frames only, and the bench keeps its schedules clear of a refit's end (verification notes).
- The direct proof of the final netlist against the RTL is undecided, so it runs in two steps (verification notes).
- Sign-off's `rtl` check leaves 275 of 8,400 registers to random runs, and three mutants survive in its count, with own proofs that rest on the SRAM models (verification notes).
- A product that the solver holds without cause changes no result and only lengthens the refit inside its bound, so no port check written to the specification can fail it. The solver unit test holds the divisions of a and b back to back and no other part of the solver's schedule (verification notes, Mutants).
- Sign-off's power reads about 20% above the own measurement (run record *Scan-flop internal power in sign-off's power engine*).
- The VSS IR map keeps a step at mid-height (run record *VSS straps over the spine at mid-height*).
- Unfilled hand-off; the whole DRC deck gives minimum-density markers only, 103 on 1.5's GDS, and it was not run on 1.6's (run D6; integration notes, Fill and density).
- The Liberty models are checked at one slew and load point (integration notes, Limits).
- Stream power was measured at 133 MHz only, on 1.5's layout (integration notes, Power).
- The clock trees keep single-load balancing buffers, last counted on 1.3's layout, and the layout holds 3,867 tie cells (physical design notes, Clock trees and Routing).
- Wire is 39 to 82% of the worst paths' load on the trial layout; what placement could save is not measured (run record *The 150 MHz grade: trial*).
- The tree stage's setup repair swung 0.17 ns between F4 and F5; the crossing path that turned it is not traced (run record *The 150 MHz grade: closure*).
- The 150 MHz grade's routed slack moved by 0.27 ns between layouts of nearly the same netlist (S16 and S18); no variant was run with another placement seed (run record *Refit end and the bank conflict*).

## Repository

`doc/` specification, interface, physical design, integration and verification notes, design review, release notes;
`rtl/` SystemVerilog, top `ccm`; `model/` reference model; `tb/`, `tests/` testbench, cases, proofs; `constraints/`
SDC by mode; `flow/` layout stages; `scripts/` own checks and reports; `signoff/` configurations and locked limits;
`runs/` run table, records, manifests; `tools/` everything that names the tools themselves.
