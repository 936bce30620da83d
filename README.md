# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs.

![Placed layout](doc/images/ccm_placed.png)

*Placed layout (detailed placement, before the clock tree): STAT stack west, STATE stack east, GRID macros south,
TopMetal1 straps running north to south.*

## Status

The RTL, the testbench, the constraints and the flow through detailed placement are done and run in CI. The clock
trees, routing, GDS and the full sign-off are not done yet, so the block is **not signed off**. The outline is still
the planning estimate and is fixed at RTL freeze, which has not been declared.

Figures below come from commit `5b74b9c` (CI run of `make ci`) unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock | 7.5 ns (133 MHz) | placed WNS 0.00 ns, worst setup slack +0.40 ns (ideal clocks, slow corner) | open: no tree, no routing |
| fabric clock | 8.0 ns (125 MHz) | placed WNS 0.00 ns | open |
| scan shift | 40 ns, both clocks | placed WNS 0.00 ns, worst setup slack +16.4 ns | open |
| hold | 50 ps uncertainty, slow and fast corner | -0.71 ns before the tree (SRAM data inputs) | open: hold repair comes after the tree |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met in simulation |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met in simulation |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met in simulation |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met in simulation |
| pixel clock skew, insertion | 0.6 ns, 3.0 ns | not measured | open |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | not measured | open |
| utilization | 52% | 55.5% (placed, on the 2,450 x 1,637 um estimate) | open until RTL freeze |
| placed cells | about 31,000 | 55,427 placed, 50,539 at synthesis (`TERMS` = 3) | missed, see below |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | met |
| equivalence | placed netlist equal to RTL | EQUIVALENT (scan off, 15 macros at their pins) | met |

The cell count is about 1.8 times the requirement's estimate. Most of it is the apply unit (about 25,000 cells: 14
multipliers a pixel and twelve coefficient accumulators), and `TERMS` moves it by less than 1%. The run records in
`runs/` give the counts.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, physical design notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; top `ccm` |
| `model/` | the Python reference model, bit-exact with the specification |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, unit tests |
| `constraints/` | SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | the layout stages in OpenROAD Tcl, settings by stage |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | own checks (floorplan targets), CI steps, pictures |
| `runs/` | run table and records |

## Building and testing

The tools are the ones on the `chip` machine: the synthesis, layout, equivalence and simulation tools listed in
`tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off. The PDK is IHP SG13G2 from `$PDK_ROOT` and the platform views from `$FLOW_HOME`.

`build/` must be a link to a folder outside the checkout (for example under `/var/cache`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, the unit tests, the sign-off of lock, design, bench, coverage and mutants, the flow
through detailed placement, the equivalence proof of the placed netlist, the early sign-off on the placed DEF and
the floorplan check with its selftest. Single steps: `make place`, `make equiv`, `make early`, `make checkfp`,
`make picture`.

The block is one flat level, so flat timing across a hierarchy does not apply: the sign-off command times the
whole block at once.

## Open items

Every miss stands in `signoff/pending`. The main ones are the clock trees, routing, GDS, the full sign-off with
IR drop, RTL freeze with the outline for 52% utilization, and the cell count.
