# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S3: STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south, the
crossing bus across the macro-free band between the west and east edges.*

## Status

**Release 1.0** is signed off. `make signoff` from a clean checkout of commit `0eb5fec`, with an empty build folder,
gave **SIGNOFF PASS** (30 checks passed, 4 not applicable) in both modes at the slow, typical and fast corners (run
S3 in `runs/signoff_full.rst`), and the project's own checks that it runs after the command passed: routed
floorplan targets, scan shift through the nine chains, the four-state reset check and the clock report at every
corner. The layout is on the outline fixed at RTL freeze (die 2,609.76 x 1,750.14 um, 52.4% utilization). The
release run of the sign-off command on the same files (`--release`, run S4) also gave **SIGNOFF PASS**.

Release 1.0 is the commit that adds this status and the manifest `runs/ccm-1.0-manifest.txt`, tagged `v1.0`. Its
layout, views and sign-off inputs are those of commit `0eb5fec`, which S3 built and S3 and S4 judged; the commits
between added documents, run records and the power measurement (`make stream-power`), on which no stage of
the layout, no view and no sign-off input depends. The kit's extra DRC rules and the density check were not run,
because the sign-off command leaves them out at this size, also at a release. The RTL was frozen at commit
`81176ad`, and one change followed for a timing class found in sign-off: the SRAM wrappers' clock-gated capture
banks (commit `a55424d`).

Figures are from sign-off run S3 (`runs/signoff_full.rst`) unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.278 ns, TNS 0 | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +15.57 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.124 ns (fast corner) | met |
| pixel clock skew | 0.6 ns, every corner | 543 ps slow, 393 ps typical, 303 ps fast over every flop and SRAM clock pin (`make clock-report`); 301 ps over the registers (sign-off) | met |
| pixel clock insertion | 3.0 ns, every corner | at most 1.900 ns (slow), mean 1.682 ns | met |
| static IR drop | 1.6% at virus power, 2% at 1.25 times | 6.17 mV, 0.51% (VSS) at 68.0 mW over the virus load window; 7.72 mV at 1.25 times (`runs/ir_hotspots.rst`) | met |
| DRC, LVS, antennas | no marker | 0 DRC markers, LVS clean, 0 antenna violations | met |
| outline | 3:2, 52%, locked die 4.54 to 4.595 mm2 | 2,609.76 x 1,750.14 um, 4.567 mm2, 52.4% with cells and macros | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the three survivors are shown by proofs to change no output (`make formal`) | met |
| synthesized cells | at most 62,000 (the specification's ceiling) | 48,362 | met |
| placed cells | about 31,000 estimated; corrected to about 55,000 placed and 65,000 routed at trial synthesis | 67,802 routed (53,673 placed before the tree), `TERMS` = 3 | corrected estimate, see below |

The requirement estimated about 31,000 placed cells. Trial synthesis measured about 50,500 cells at 2 and 3 terms,
because the apply unit alone holds about 25,000 (nine matrix products, the luma reference, blend and chroma-pull
products and twelve coefficient accumulators), and `TERMS` moves the count by less than 1% (`runs/sizing.rst`). The
planned size was corrected to that count rather than met by cutting function or padding; the specification
(section Sizing parameter) carries it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, physical design notes, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; top `ccm` |
| `model/` | the Python reference model, bit-exact with the specification |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases, unit tests, formal proofs |
| `constraints/` | SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | the layout stages in OpenROAD Tcl, settings by stage, the ECO stage |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | own checks (floorplan targets, scan shift, clock report, Liberty check, IR map), the manifest, CI steps, pictures |
| `runs/` | run table and records, the sign-off record and the release manifest |

## Building and testing

The installed tools are listed with their versions in `tools/README.rst`: the synthesis, layout, equivalence and
simulation tools, with Verilator, OpenROAD, KLayout, Yosys, SymbiYosys, Python 3 and the `signoff` command, which is
the project's sign-off. `make tools-check` finds them. The PDK is IHP SG13G2 from `$PDK_ROOT` and the platform views
from `$FLOW_HOME`.

`build/` must be a link to a folder outside the checkout (for example under `/var/cache`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-check, the unit tests, the sign-off of lock, design, bench, coverage and mutants, the flow
through detailed placement, the equivalence proof of the placed netlist, the early sign-off on the placed DEF and
the floorplan check with its selftests. Single steps: `make place`, `make equiv`, `make early`, `make checkfp`,
`make picture`. `make formal` runs the proofs behind the three surviving mutants (about six minutes, outside CI).

`make signoff` builds the layout from the RTL to GDS through the ECO stage (`make final`) with the hand-off views,
runs the sign-off command on it, then the project's own checks (routed floorplan targets, scan shift through all
nine chains, the four-state reset check, the clock tree figures at every corner) and `make handoff`, which writes
the IR map and the hand-off folder with its manifest. The block is one flat level, so flat timing across a
hierarchy does not apply: the sign-off command times the whole block at once.

## Hand-off

`make handoff` writes `build/flow/handoff/ccm-1.0`: GDS, abstract LEF with the supply pins on the TopMetal1 straps,
Liberty and SPEF for each corner, the netlist, SDC for each mode, the IR maps at virus load with their hot-spot
table, and `manifest.txt`, which ties every file to the frozen database and to the sign-off run that judged it.
The manifest of release 1.0 is committed as `runs/ccm-1.0-manifest.txt`, a generated file. Power is 68.0 mW on
the virus load window (sign-off run S3) and 48.8 mW while pixels stream at one a clock (`make stream-power`, the
project's own measurement at the typical corner). The integration notes
(`doc/integration.rst`) give the chip the outline, pins, taps and straps, clock insertion, resets, scan chains,
port budgets and the known limits of the views.

## Open items

Nothing is pending in `signoff/pending`. What is known and not covered:

- The three surviving mutants stay survivors in the sign-off command's count. Our proofs (`tests/formal`) rest on
  the SRAM models keeping their read data between reads, and the step from each proof to its mutant is written
  reasoning in the verification plan.
- The IR analysis models each VSS TopMetal1 strap over the spine without its segment at mid-height, which makes the
  reported VSS drop in the south half pessimistic (`runs/ir_hotspots.rst`). No hot spot needed clearing, so no strap
  was added by the ECO stage.
- `clk_pix` skew at the slow corner, over the SRAM clock pins too, leaves 57 ps to the 0.6 ns target.
- The Liberty models are checked against the block's own port timing at one slew and load point, and model the
  functional mode only; no capture mode is constrained. The integration notes list the limits of the views.
- Sign-off's power figure is about 20% above our own measurement on the same activity; the difference is all in
  the scan flops' internal power, which its engine appears to count twice (integration notes, section Power). The
  IR analysis rests on the higher figure.
- The routed repair spends about 1,900 hold buffers on scan paths (0.6% of the cell area).
- The equivalence job treats the reference's x values from case defaults as don't-care.
- The kit's extra DRC rules and the density check were not run.
