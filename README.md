# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout (run R4): STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south, the
crossing bus across the macro-free band on the west and east edges.*

## Status

The full sign-off passes: `signoff run signoff/ccm.toml` gave **SIGNOFF PASS** (29 checks passed, 4 not applicable)
on the routed design of commit `7376f58`, in both modes at the slow, typical and fast corners (run S2 in
`runs/signoff_full.rst`). The kit's extra DRC rules were left out, as the sign-off command does at a release for
blocks over 10,000 cells. The RTL is frozen at commit `81176ad`. The layout still uses the planning core; the outline
for 52% utilization that follows from the routed area is given in the physical design notes and is not applied yet.
The one open item is the cell count, which is 2.1 times the requirement's estimate.

Figures are from sign-off run S2 unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.088 ns, TNS 0 | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +16.13 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.142 ns (fast corner) | met |
| pixel clock skew | 0.6 ns | 232 ps over the registers (sign-off), 420 ps with the SRAM pins (`make clock-report`) | met |
| pixel clock insertion | 3.0 ns | mean arrival 1.80 ns, largest 1.945 ns (`make clock-report`) | met |
| static IR drop | 1.6% at virus power (2% at 1.25 times) | 4.4 mV, 0.37% at 56.9 mW | met |
| DRC, LVS, antennas | no marker | 0 DRC markers, LVS clean, 0 antenna violations | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | met |
| utilization | 52% | 58.0% on the planning core; 51.96% on the proposed outline | open until the outline is applied |
| placed cells | about 31,000 | 64,894 placed, 50,472 at synthesis (`TERMS` = 3) | missed, see below |

The cell count is about twice the requirement's estimate. Most of it is the apply unit (about 25,000 cells at
synthesis: 14 multipliers a pixel and twelve coefficient accumulators), and `TERMS` moves it by less than 1%
(`runs/sizing.rst`). The scan shift simulation, the four-state reset check and the clock report are the project's
own checks outside the sign-off command (`make scan-shift`, `make xcheck`, `make clock-report`).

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

`make signoff` builds the layout from the RTL to GDS (`make final`) with the hand-off views (`make views`: GDS, LEF,
Liberty for each corner, netlist, SPEF and SDC), runs the sign-off command on it (41 minutes in run S2), and
then the project's own checks: floorplan targets, scan shift through all nine chains, the four-state reset check and
the clock tree figures.

The block is one flat level, so flat timing across a hierarchy does not apply: the sign-off command times the
whole block at once.

## Open items

`signoff/pending` lists what is not met: the cell count (`cells`). The proposed outline for 52% utilization, with its
pin spans and taps, waits to join the locked limits before the layout is rebuilt on it.
