# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S7: STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south,
the crossing bus across the macro-free band between the west and east edges.*

## Status

**Release 1.1 is current.** It rebuilds the layout of release 1.0 from the same frozen RTL with a new clock tree
stage, and changes nothing else. `make signoff` from a clean checkout of commit `bfc4eea`, with an empty build
folder, gave **SIGNOFF PASS** (30 checks passed, 4 not applicable) in both modes at the slow, typical and fast corners
(run S7, in the run record *Full sign-off of the routed block*), and the project's own checks that it runs after the
command passed: routed floorplan targets, scan shift through the nine chains, the four-state reset check, the clock
report at every corner, the hold cell report, the equivalence of the final netlist with the RTL and the hand-off with
its manifest.
The release run of the sign-off command on the same files (`--release`, run S8) also gave **SIGNOFF PASS**.
Release 1.1 is the commit that adds this status and the manifest `runs/ccm-1.1-manifest.txt`, tagged `v1.1`; the
commits after `bfc4eea` added documents and run records only.

**Release 1.0** is commit `74ad699`, tagged `v1.0`. Its layout, views and sign-off inputs are those of commit
`0eb5fec`, which `make signoff` from a clean checkout signed off as run S3 (SIGNOFF PASS, 30 checks passed, 4 not
applicable) and `--release` as run S4. Its manifest stays as `runs/ccm-1.0-manifest.txt`. `make final` in a clean
checkout of `74ad699` rebuilt that layout on 2026-12-21 with the same DEF and GDS (SHA-256 `b2aa6b82...` and
`51189ee4...`, as in the manifest's run), so `make signoff` there signs off the same files.

The RTL was frozen at commit `81176ad`, with one later change for a timing class found in sign-off (the SRAM
wrappers' clock-gated capture banks, commit `a55424d`). The testbench and its cases are in the locked set since
release 1.1, and `signoff run --only lock` compares them. The kit's extra DRC rules and the density check were not
run, because the sign-off command leaves them out at this size, also at a release.

### Release 1.1 targets

The clock tree and scan hold recovery of release 1.1, each figure against 1.0's (run record *Clock tree and scan hold
recovery*). Own figures are those of `make clock-report`, `make hold-report` and `make stream-power` on the final
database; sign-off figures those of runs S3 and S7.

| target | 1.0 (S3) | 1.1 (S7) | state |
|---|---|---|---|
| `clk_pix` skew, slow, every flop and SRAM clock pin, at most 480 ps | 543 ps | 370 ps | met |
| `clk_pix` skew, typical and fast, below 1.0 | 392 and 303 ps | 256 and 186 ps | met |
| `clk_pix` insertion, at most 3.0 ns at every corner | 1.900 ns (slow) | 1.997 ns (slow) | met |
| hold cells on scan paths, at most a quarter of 1.0's (317) | 1,268 | 65 | met |
| hold cells, functional data | 654, and 256 of 276 mixed | 1,195 | worse, see below |
| hold cells, SRAM inputs | 618 | 448 | |
| hold cells, reset and test pins | 0 | 4 | |
| hold cells, all | 2,816 (24,008 um2) | 1,769 (14,452 um2) | |
| clock tree power at virus load (sign-off), at most 1.0's | 11.12 mW | 10.98 mW | met |
| clock tree power while pixels stream (own), at most 1.0's | 11.18 mW | 11.03 mW | met |
| setup, worst over modes and corners (sign-off) | +0.278 ns | +0.297 ns | met |
| hold, worst over modes and corners (sign-off) | +0.124 ns | +0.140 ns | met |
| static IR drop at virus load, VDD / VSS | 5.94 / 6.17 mV | 5.76 / 6.00 mV | met |
| DRC, LVS, antennas | 0, clean, 0 | 0, clean, 0 | met |
| port budgets: port registers' spread (sign-off, slow) | 72 ps | 67 ps, limit 500 | met |
| scan shift, all nine chains | pass | pass | met |
| latency, throughput (bench `stream`) | 14 cycles, 1000 per kcycle | 14 cycles, 1000 per kcycle (bench in S7) | met |

### All targets of the specification

Figures are from sign-off run S7 unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.297 ns, TNS 0 | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +15.37 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.140 ns (fast corner) | met |
| pixel clock skew | 0.6 ns, every corner | 370 ps slow, 256 ps typical, 186 ps fast over every flop and SRAM clock pin (`make clock-report`); 239 ps over the registers (sign-off) | met |
| pixel clock insertion | 3.0 ns, every corner | at most 1.997 ns (slow), mean 1.904 ns | met |
| static IR drop | 1.6% at virus power, 2% at 1.25 times | 6.00 mV, 0.50% (VSS) at 67.3 mW over the virus load window; 7.50 mV at 1.25 times | met |
| DRC, LVS, antennas | no marker | 0 DRC markers, LVS clean, 0 antenna violations | met |
| outline | 3:2, 52%, locked die 4.54 to 4.595 mm2 | 2,609.76 x 1,750.14 um, 4.567 mm2, 51.6% with cells and macros | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the three survivors are shown by proofs to change no output (`make formal`) | met |
| synthesized cells | at most 62,000 (the specification's ceiling) | 48,362 | met |
| placed cells | about 31,000 estimated; corrected to about 55,000 placed and 65,000 routed at trial synthesis | 63,900 routed (53,673 placed before the tree), `TERMS` = 3 | corrected estimate, see below |

The requirement estimated about 31,000 placed cells. Trial synthesis measured about 50,500 cells at 2 and 3 terms,
because the apply unit alone holds about 25,000 (nine matrix products, the luma reference, blend and chroma-pull
products and twelve coefficient accumulators), and `TERMS` moves the count by less than 1% (run record *Sizing
runs: cell count against TERMS*). The planned size was corrected to that count rather than met by cutting function or
padding; the specification (section Sizing parameter) carries it.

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
| `scripts/` | own checks (floorplan targets, scan shift, clock report and tables, hold cells, Liberty check, IR map), the manifest, CI steps, pictures |
| `runs/` | run table and records, the sign-off record and the release manifests |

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
runs the sign-off command on it, then the project's own checks and figures (routed floorplan targets, scan shift
through all nine chains, the four-state reset check, the clock tree figures at every corner with their tables by
sink and level, the hold cells by class, the equivalence of the final netlist) and `make handoff`, which writes the
IR map and the hand-off folder with its manifest. The block is one flat level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole block at once. `make stream-power` gives the power while
pixels stream, outside `make signoff`.

## Hand-off

`make handoff` writes `build/flow/handoff/ccm-1.1`: GDS, abstract LEF with the supply pins on the TopMetal1 straps,
Liberty and SPEF for each corner, Liberty of the shift mode at the slow and fast corners, the netlist, SDC for each
mode, the IR maps at virus load with their hot-spot table, and `manifest.txt`, which ties every file to the frozen
database and to the sign-off run that judged it. The manifests of the releases are committed as
`runs/ccm-1.0-manifest.txt` and `runs/ccm-1.1-manifest.txt`, generated files. Power is 67.3 mW on the virus load
window (sign-off run S7) and 47.9 mW while pixels stream at one a clock (`make stream-power`, the project's own
measurement at the typical corner). The integration notes (Gypsophila-CCM integration notes, in `doc/`) give the
chip the outline, pins, taps and straps, clock insertion, resets, scan chains, port budgets and the known limits of
the views.

## Open items

Nothing is pending in `signoff/pending`. What is known and not covered:

- Functional hold cells rose from 654 (and 256 of the mixed ones) to 1,195. Most stand between register banks
  behind different clock gates of the apply unit's coefficient lanes, whose branches part seven levels up the new
  tree, and between the configuration's shadow and live registers. The total of hold cells fell by 1,047.
- The last `clk_pix` sink arrives 0.10 ns later than in 1.0 (1.997 ns at the slow corner), and the shift mode's worst
  setup slack, on a reset path, is +15.37 ns against +15.57 ns, both inside the spread between the trial layouts
  (run record *Clock tree and scan hold recovery*).
- Both stages of the crossing bus stand near the east pins, so each `cross_in` bit runs 1.6 to 1.8 mm inside the
  block before its first flop, on the input budget of 4.0 ns, rather than between the two stages.
- Sign-off's `rtl` check proves the next states of 8,126 of the 8,400 registers in S7; the other 274 (products and
  sums in the apply unit and the solver's multiplier, listed in the verification plan, section Netlist against the
  RTL) rest on its 64 random runs of 20,000 cycles, and in the release run S8 also 159 bits of the statistics unit's
  partial products. Our equivalence job proves the final netlist equal to the RTL at its
  outputs and macro pins with `scan_en` and `test_mode` at 0 (`make equiv-final`, run S7), so a register-by-register
  proof of these 274 is open.
- The three surviving mutants stay survivors in the sign-off command's count. Our proofs (`tests/formal`) rest on
  the SRAM models keeping their read data between reads, and the step from each proof to its mutant is written
  reasoning in the verification plan.
- The VSS IR map shows a step of about 1.6 mV at mid-height. The database holds every VSS strap over the spine as one
  shape with full via stacks there, so the step comes from the analysis's model of those straps, which reads the
  south half's VSS drop pessimistic (run record *VSS straps over the spine at mid-height*). No hot spot needed
  clearing, so no strap was added by the ECO stage.
- Sign-off's power figure is about 20% above our own measurement on the same activity. Its engine adds the scan
  flops' internal power groups without a condition on top of the conditioned ones on every input pin, and on the
  output gives the unconditioned group, which holds the scan-enable values, a third of the transitions (run record
  *Scan-flop internal power in sign-off's power engine*). The IR analysis rests on the higher figure.
- The Liberty models are checked against the block's own port timing at one slew and load point; no capture mode
  is constrained. The integration notes list the limits of the views.
- The kit's extra DRC rules and the density check were not run.
