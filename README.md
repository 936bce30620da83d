# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz with a 150 MHz speed grade on the same layout, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S14 (release 1.4): STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north
to south, the crossing bus across the macro-free band between the west and east edges.*

## Status

Release 1.4 (commit `99597e7`, tag `v1.4`, layout F5) is current and signed off. Run S14, `make signoff
SIGNOFF_ARGS=--release FLOW_THREADS=8` in a clean checkout of `99597e7`, gave **SIGNOFF PASS for `ccm` (133 MHz,
30 checks) and for `ccm_150` (150 MHz, 30 checks)** on one DEF and GDS (SHA-256 `04c47054...`, `3b6d4ecb...`), and
the project's own checks and the hand-off passed. Run B2 rebuilt the same files and passed both again from commit
`6c9d24e`. The figures below are S14's; the commits since `99597e7` add documents and reports and change no RTL,
constraint or flow file. Every release, its runs and its figures beside the release before (slack by endpoint
class, power by group) are in the release notes in `doc/`.

| target (specification) | limit | `ccm`, 133 MHz | `ccm_150`, 150 MHz | state |
|---|---|---|---|---|
| pixel clock setup, slow corner | 7.5 ns (6.666 ns for the grade) | +0.963 ns, TNS 0 | +0.129 ns, TNS 0 | met |
| fabric clock setup | 8.0 ns | within the worst slack above | same | met |
| scan shift, both clocks | 40 ns | +16.21 ns | same | met |
| hold, every corner | 50 ps uncertainty | +0.067 ns (fast, a `scan_in` port path) | same | met |
| `clk_pix` skew, every flop and SRAM pin | 0.6 ns | 317 / 214 / 167 ps (slow / typ / fast) | same tree | met |
| `clk_pix` insertion | 3.0 ns | 2.080 ns (slow) | same tree | met |
| static IR drop at virus power | 1.6% | 5.81 mV, 0.48% at 66.5 mW | 6.47 mV, 0.54% at 73.5 mW | met |
| static IR drop at 1.25 times (own) | 2% (24 mV) | 7.26 mV | 8.09 mV, 0.67% | met |
| DRC, LVS, antennas | no marker | 0, clean, 0 | same GDS | met |
| outline | 3:2, 52% | 4.567 mm2, 51.55% with cells and macros | same | met |
| throughput, latency | 1 pixel a clock, 16 cycles | 1000 per kcycle, 14 cycles | same RTL | met |
| crossing bus latency | exactly 2 fabric cycles | 2 | same | met |
| full-grid refit | under 86,400 cycles | 15,041 in the bench's `stream` case, to 64 cycles; 15,139 with every tile fitted (refit unit test) | same RTL | met |
| coverage | 90% lines and branches | 96.6%, 93.2% | same | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | same | met |
| synthesized cells | at most 62,000 | 49,119 | same | met |
| placed cells | about 31,000 (estimate) | 62,720 routed | same | corrected at trial synthesis (specification, section Sizing parameter) |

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
| `make handoff` | the hand-off folder `build/flow/handoff/ccm-1.4` with its manifest |
| `make slack-correlation` | the flow's slack against sign-off's by endpoint class at 133 and 150 MHz |
| `make grade-slack`, `make wire-load` | worst slack by class at both periods; the wire's share of the worst paths' load |
| `make stream-power`, `make formal` | power with pixels streaming; the proofs behind the surviving mutants |

## Hand-off

Both grades share the GDS, the abstract LEF, the netlist and the SPEF of each corner. The 133 MHz specification
takes `ccm_slow.lib`, `ccm_typ.lib`, `ccm_fast.lib` and `ccm_func.sdc`; the 150 MHz grade takes
`ccm_func_150_slow.lib`, `_typ.lib`, `_fast.lib` and `ccm_func_150.sdc`; scan shift takes `ccm_shift_slow.lib`,
`ccm_shift_fast.lib` and `ccm_shift.sdc` in both. `manifest.txt` ties every file to the frozen database and names
both sign-off runs (`runs/ccm-1.4-manifest.txt`). The clock pins load 10.1 fF (`clk_pix`) and 11.3 fF (`clk_fab`)
in the slow models, 10.9 and 11.8 fF in the fast ones. The block is handed over without metal fill. Pins, taps, clock
insertion, resets and the limits of the views are in the integration notes.

## Open items

Closed: every target above at both periods, the hand-off of both grades, and the slack correlation at both periods.
Nothing is pending in `signoff/pending`, and no check needed a `tool:` row. Known and not covered:

- Hold +0.067 ns against 1.3's +0.101 ns, at `scan_in` port paths (release notes, Release 1.4).
- Cell area 21,054 um2 and 0.51 mW at 133 MHz above 1.3, from the repair for 150 MHz (release notes, Release 1.4).
- `clk_fab` skew 55 and 59 ps at typical and fast corners against 42 and 26 ps in 1.3 (release notes, Release 1.4).
- 599 of the 832 hold cells sit on SRAM data inputs (release notes, Release 1.4).
- The direct proof of the final netlist against the RTL is undecided, so it runs in two steps (verification notes).
- Sign-off's `rtl` check leaves 275 of 8,400 registers to random runs, and three mutants survive in its count, with own proofs that rest on the SRAM models (verification notes).
- Sign-off's power reads about 20% above the own measurement (run record *Scan-flop internal power in sign-off's power engine*).
- The VSS IR map keeps a step at mid-height (run record *VSS straps over the spine at mid-height*).
- Unfilled hand-off; the whole DRC deck gives minimum-density markers only (integration notes, Fill and density).
- The Liberty models are checked at one slew and load point (integration notes, Limits).
- Stream power was measured at 133 MHz only (integration notes, Power).
- Single-load clock buffers and 3,851 tie cells remain (physical design notes, Routing).
- Wire is 39 to 82% of the worst paths' load; what placement could save is not measured (run record *The 150 MHz grade: trial*).
- The tree stage's setup repair swung 0.17 ns between F4 and F5; the crossing path that turned it is not traced (run record *The 150 MHz grade: closure*).
- No variant was run with another placement seed (release notes, Release 1.4).

## Repository

`doc/` specification, interface, physical design, integration and verification notes, design review, release notes;
`rtl/` SystemVerilog, top `ccm`; `model/` reference model; `tb/`, `tests/` testbench, cases, proofs; `constraints/`
SDC by mode; `flow/` layout stages; `scripts/` own checks and reports; `signoff/` configurations and locked limits;
`runs/` run table, records, manifests; `tools/` everything that names the tools themselves.
