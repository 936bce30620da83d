# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S14 (release 1.4): STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south,
the crossing bus across the macro-free band between the west and east edges.*

## Status

**Release 1.4 is current.** It is one layout, built for a 150 MHz speed grade (`clk_pix` at 6.666 ns) and signed
off twice on the same DEF and GDS: by the specification's configuration `signoff/ccm.toml` at 133 MHz and by the
grade's configuration `signoff/ccm_150.toml`, whose locked limits differ only in the clock period. `make signoff
SIGNOFF_ARGS=--release FLOW_THREADS=8` in a clean checkout of commit `99597e7` with an empty build folder gave
**SIGNOFF PASS for `ccm` (30 checks) and for `ccm_150` (30 checks)** under the release bars, followed by the
project's own checks and the hand-off (run S14, run record *Full sign-off of the routed block*). Its final DEF and
GDS have SHA-256 `04c47054...` and `3b6d4ecb...`, those of layout F5 (run record *The 150 MHz grade: closure*); run
S13 on commit `73eec89` built the same files and passed both sign-offs, and was stopped in the equivalence check,
which has since been split into two proofs (below). The manifest `runs/ccm-1.4-manifest.txt` names both sign-off
runs. The commits after `99597e7` add documents, records and the report `make grade-slack`; none touches the
flow, the constraints or the RTL. The figures below are S14's unless a row names another run.

Release 1.4 changed the layout flow, not the RTL: each clock port drives a buffer placed at its pin, which drives a
root buffer at the centre of the clock's sinks, so the chip sees 10.1 fF at `clk_pix` and 11.3 fF at `clk_fab` in
the slow Liberty models (1.3: 107.2 fF at `clk_pix`); the routed repair pads hold only where the flow's margins are
missed; the fabric tree's leaves are found by query. The trial at 6.666 ns on 1.3's RTL and flow (run F1, record
*The 150 MHz grade: trial*) found no endpoint below zero even before repair (worst +0.03 ns on the global routes), so no RTL path needed rebalancing and the
freeze was kept. The 1.3 gap between the flow's nominal slack and sign-off lies in the cells (0.18 to 0.22 ns over
25 to 40 levels with 12% more load) and in the clock arrivals, not in the wires (run record *Slack correlation*);
the routed margin stays 0.40 ns and the flow reads the hold uncertainty from the constraints.

**Release 1.3** is commit `599eb58`, tagged `v1.3`, with the layout and sign-off inputs of commit `0f2111a`, signed
off as run S11 (`--release`). `make final FLOW_THREADS=4` in a clean checkout of `0f2111a` rebuilt it during this
release (run B1) with S11's DEF and GDS (SHA-256 `585e3933...` and `2940d517...`). **Release 1.2** is commit
`139d7cb`, tagged `v1.2`, with the layout of commit `b078896`, run S10. **Release 1.1** is commit `a0e3f7c`, tagged
`v1.1`, runs S7 and S8. **Release 1.0** is commit `74ad699`, tagged `v1.0`, runs S3 and S4. The manifests of all
five releases are in `runs/`.

The RTL was frozen at commit `81176ad`, with one later change for a timing class found in sign-off (commit
`a55424d`). Release 1.4 changed none of it. The testbench and its cases are in the locked set, and `signoff run
--only lock` compares them.

### Release 1.4 targets

Sign-off figures from run S14 (and S11 for 1.3); own figures from `make clock-report`, `make hold-report`, `make
crossing-report`, `make cell-classes`, `make liberty-check`, `make ir-map-150` and `make grade-slack` on S14's
final database, and `make stream-power virus-power` on S14's build.

| target | 1.3 (S11, 7.5 ns) | 1.4 at 150 MHz (`ccm_150`) | 1.4 at 133 MHz (`ccm`) | state |
|---|---|---|---|---|
| SIGNOFF PASS under `--release` | PASS | PASS, 30 checks | PASS, 30 checks | met |
| setup, worst over modes and corners, at least +0.05 ns, TNS 0 | +0.281 ns | +0.129 ns, TNS 0 | +0.963 ns, TNS 0 | met |
| hold, worst over modes and corners, at least +0.05 ns | +0.101 ns | +0.067 ns | +0.067 ns | met; thinner than 1.3, see open items |
| power at virus load (sign-off), at most 68.0 mW at 133 MHz | 65.98 mW | 73.50 mW | 66.49 mW | met |
| static IR drop, at most 7.0 mV at 133 MHz; grade within the 1.6% limit | 5.88 mV, 0.49% | 6.47 mV, 0.54% | 5.81 mV, 0.48% | met |
| IR drop at 1.25 times the grade's power, at most 2% (own) | - | 8.09 mV, 0.67% (VSS) | 7.26 mV | met |
| `clk_pix` skew over every flop and SRAM clock pin, slow, at most 400 ps | 380 ps | 317 ps | same tree | met |
| `clk_pix` insertion, slow, at most 2.3 ns | 2.167 ns | 2.080 ns | same tree | met |
| clock pin load in the Liberty models, at most 15 fF | 107.2 fF (`clk_pix`) | 10.1 / 10.4 / 10.9 fF `clk_pix`, 11.3 / 11.5 / 11.8 fF `clk_fab` (slow / typ / fast) | same views | met |
| cell area, at most 1,060,000 um2 | 1,021,179 um2 | 1,042,233 um2 | same layout | met; +21,054 um2, see open items |
| cells and macros, at most 53% of the die | 51.1% | 51.55% | same layout | met |
| hold cells (own), at most 1,000 | 765 | 832 (599 on SRAM inputs) | same layout | met |
| clock tree power at 133 MHz virus load (sign-off), at most 10.5 mW | 9.97 mW | 10.87 mW | 9.72 mW | met |
| latency, throughput, crossing, refit under 86,400 cycles | 14, 1000/kcycle, 2, 15,041 | 14, 1000/kcycle, 2, 15,041 | 14, 1000/kcycle, 2, 15,041 | met |
| coverage at least 96.0% lines, 92.5% branches | 96.6%, 93.2% | 96.6%, 93.2% | 96.6%, 93.2% | met |
| mutants 30 of 30, at least 17 of 20 in control | 30, 17 | 30, 17 | 30, 17 | met; survivors with proofs |
| final netlist equivalent to the RTL | equivalent | equivalent in two proofs (final to placed, placed to RTL) | same netlist | met |
| scan shift through every chain; four-state reset check | pass | 9 chains, 8,400 flops; pass | same | met |
| crossing banks within 150 um of their edge | 110, 110 um | 109, 110 um | same layout | met |
| pin-to-flop wire, at most 300 um | 206, 125 um | 176, 130 um | same layout | met |
| `clk_fab` skew at most 150 ps (slow / typ / fast) | 66 / 42 / 26 ps | 48 / 55 / 59 ps | same tree | met; typ and fast worse than 1.3 |
| DRC, LVS, antennas | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | met |
| kit's whole DRC deck, no marker outside minimum density | 104 density markers (D3) | 103 density markers, 0 others (D5, on the same GDS) | same GDS | met; handed over unfilled |
| stream power at 133 MHz (own, typical corner), for information | 46.8 mW flowing | not measured | 47.3 mW flowing, 39.1 mW whole run | +0.4 mW, see open items |

Worst sign-off slack by endpoint class at both periods (`make grade-slack` on S14) and at 1.3 (S11, run record
*Slack correlation*), in ns:

| class | 1.3 setup, slow | 1.4 setup at 133 MHz | 1.4 setup at 150 MHz | 1.3 hold, fast | 1.4 hold, fast |
|---|---|---|---|---|---|
| flop to flop | +0.281 | +0.963 | +0.129 | +0.101 | +0.108 |
| SRAM inputs | +0.941 | +1.084 | +0.250 | +0.145 | +0.125 |
| SRAM outputs | +1.091 | +1.229 | +0.395 | +1.663 | +1.622 |
| ports | +1.225 | +1.521 | +0.687 | +0.155 | +0.067 |
| crossing | +1.905 | +2.687 | +2.687 | +0.123 | +0.101 |

### All targets of the specification

Figures are from sign-off run S14 with `signoff/ccm.toml` (133 MHz) unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.963 ns, TNS 0 (+0.129 ns at 6.666 ns, `ccm_150`) | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +16.21 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.067 ns (fast corner, a `scan_in` port to its first flop) | met |
| pixel clock skew | 0.6 ns, every corner | 317 ps slow, 214 ps typical, 167 ps fast over every flop and SRAM clock pin (`make clock-report`); 199 ps over the registers (sign-off) | met |
| pixel clock insertion | 3.0 ns, every corner | at most 2.080 ns (slow) | met |
| static IR drop | 1.6% at virus power, 2% at 1.25 times | 5.81 mV, 0.48% (VSS) at 66.5 mW; 6.47 mV, 0.54% at the grade's 73.5 mW | met |
| DRC, LVS, antennas | no marker | 0 DRC markers (main deck), LVS clean, 0 antenna violations | met |
| outline | 3:2, 52%, locked die 4.54 to 4.595 mm2 | 2,609.76 x 1,750.14 um, 4.567 mm2, 51.55% with cells and macros | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the three survivors are shown by proofs to change no output (`make formal`) | met |
| synthesized cells | at most 62,000 (the specification's ceiling) | 49,119 | met |
| placed cells | about 31,000 estimated; corrected to about 55,000 placed and 65,000 routed at trial synthesis | 62,720 routed, `TERMS` = 3 | corrected estimate, see below |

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
| `scripts/` | own checks and reports (floorplan targets, scan shift, clock report and tables with the SRAM clock pins, hold cells, crossing bus, scan chain ends, slack correlation with sign-off, Liberty check, IR map), the manifest, CI steps, pictures |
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
runs the sign-off command on it twice, with `signoff/ccm.toml` (133 MHz, out folder `build/signoff-full`) and
`signoff/ccm_150.toml` (150 MHz, `build/signoff-150`), then the project's own checks and figures (routed floorplan targets, scan shift
through all nine chains, the four-state reset check, the clock tree figures at every corner with their tables by
sink and level and each SRAM clock pin against its registers, the hold cells by class, the scan chain ends, the
crossing bus against its edges and pins, the flow's slack against sign-off's by endpoint class, the Liberty check with the clock pin loads, the cell
classes, the IR map of the grade and the equivalence of the final netlist with the placed one) and `make handoff`,
which writes the IR map and the hand-off folder with its manifest. `make grade-slack` tabulates both runs' worst
slack by endpoint class. `signoff run signoff/ccm.toml -D decks=full --only drc --out DIR` runs the kit's whole DRC deck, extra rules
and density included, which sign-off leaves out at this size (over an hour). The block is one flat level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole block at once. `make stream-power` gives the power while
pixels stream, outside `make signoff`. The grade's design description `design_150.json` is generated from
`design.json` by `scripts/grade_design.py`.

## Hand-off

`make handoff` writes `build/flow/handoff/ccm-1.4`. Shared by both grades, once: the GDS, the abstract LEF with the
supply pins on the TopMetal1 straps, the netlist and SPEF for each corner. For the 133 MHz specification:
`ccm_slow.lib`, `ccm_typ.lib`, `ccm_fast.lib` and `ccm_func.sdc`. For the 150 MHz grade: `ccm_func_150_slow.lib`,
`_typ.lib`, `_fast.lib` and `ccm_func_150.sdc`. For scan shift, in both: `ccm_shift_slow.lib`, `ccm_shift_fast.lib`
and `ccm_shift.sdc`. Each Liberty model is written in a timing session of its own corner. The folder also holds the
IR maps at the 133 MHz virus load with their hot-spot table, and `manifest.txt`, which ties every file to the frozen
database and names both sign-off runs that judged it. The manifests of the releases are committed as
`runs/ccm-1.0-manifest.txt` to `runs/ccm-1.4-manifest.txt`, generated files. The clock pins load 10.1 fF
(`clk_pix`) and 11.3 fF (`clk_fab`) in the slow models, 10.9 and 11.8 fF in the fast ones. Power is 66.5 mW at
133 MHz and 73.5 mW at 150 MHz on the virus load window (sign-off run S14); a chip that runs the grade budgets its
grid with the second. The block is handed over without metal fill: the chip's fill covers it, and the integration
notes (Gypsophila-CCM integration notes, in `doc/`) say which views belong to which grade and what the fill must
reach, beside the outline, pins, taps and straps, clock insertion, the crossing bus timing at the pins, resets,
scan chains, port budgets and the known limits of the views.

## Open items

Nothing is pending in `signoff/pending` for either configuration; no check needed a `tool:` row. The 150 MHz grade
is signed off. Closed in 1.4: the grade at 6.666 ns, the clock pin loads, the slack correlation on the new layout
with the 1.3 gap traced, the hold uncertainty read from the constraints, and the hand-off for both grades. What is
known and not covered, each figure worse than 1.3 with its cause:

- Hold +0.067 ns against 1.3's +0.101 ns (target +0.05 ns met). The worst hold paths run from the `scan_in` ports
  to their chains' first flops at the fast corner (ports class +0.067 ns against +0.155 ns in 1.3); the flow's
  repair pads them only where its margin is missed, which was the change that removed the tool's blanket padding
  (run record *The 150 MHz grade: closure*, F4).
- Cell area 1,042,233 um2 against 1,021,179 um2 (+21,054 um2, limit 1,060,000): the repair for the faster period
  adds 20,521 um2 of logic, inverters and repair buffers (physical design notes, section Results). The same cause
  gives 0.51 mW more at the 133 MHz virus load (66.49 against 65.98 mW, combinational group 21.47 against 20.09 mW)
  and 0.4 mW more stream power (47.3 against 46.8 mW with pixels flowing).
- `clk_fab` skew 55 and 59 ps at the typical and fast corners against 42 and 26 ps (limit 150 ps), at 48 against
  66 ps at the slow corner: the fabric tree now starts at a pin buffer and a root buffer 1.3 mm from the pin, and
  its two banks stand 2.3 mm apart.
- Hold cells on the SRAM data inputs: 599 (515 in 1.3), with 832 in all against the 1,000 limit. The macros' data
  inputs hold 0.36 to 0.41 ns after the clock at the fast corner; sparing these cells needs the macros clocked ahead
  of their launching registers, which three attempts in 1.3 did not reach within the skew target.
- Equivalence: the direct proof of the final netlist against the RTL stayed undecided after 3,600 s (run S12, 116
  points in `u_apply`), since the layout's repair rebuilds 1,266 cones. The final netlist is now proved against the
  placed netlist (`make equiv-final`), which `make equiv` proves against the RTL, both with `scan_en` and
  `test_mode` at 0 and registers matched freely. Sign-off's `rtl` check proves 8,125 of the 8,400 registers' next
  states; the other 275 rest on its random runs.
- The slack correlation's trace of the gap by path part needs endpoints within 0.6 ns of zero, so on 1.4 it runs at
  150 MHz only; at 133 MHz `make slack-correlation` fails for that reason, and `make grade-slack` gives the classes'
  worst slack at both periods. The correlation was measured on three layouts (1.2, 1.3, 1.4).
- The `clk_pix` tree still carries buffers that drive a single load, and 3,851 tie cells take about 28,000 um2,
  since the layout tool gives every tied SRAM pin a tie of its own (as in 1.3).
- The stream power was measured at 133 MHz only, not at 150 MHz.
- The three surviving mutants stay survivors in the sign-off command's count; our proofs (`tests/formal`) rest on
  the SRAM models keeping their read data between reads.
- Sign-off's power figure is about 20% above the project's own measurement on the same activity, because its engine
  adds the scan flops' unconditioned internal power groups on top of the conditioned ones (run record *Scan-flop
  internal power in sign-off's power engine*). The IR analysis and the power targets rest on the higher figure.
- The VSS IR map still shows the step at mid-height of earlier releases, from the analysis's model of the spine's
  straps (run record *VSS straps over the spine at mid-height*).
- The block is handed over unfilled; the density check gives minimum-density markers only, which the chip's fill
  must clear (integration notes, section Fill and density).
- The Liberty models are checked against the block's own port timing at one slew and load point; no capture mode is
  constrained.
- No variant was run with another placement seed. Clean checkouts gave the same DEF and GDS again (S13 and S14
  with eight threads gave F5's files; B1 with four threads gave S11's), so the spreads in the records are between
  variants, not of one flow.
