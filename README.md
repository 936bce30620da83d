# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S10: STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south,
the crossing bus across the macro-free band between the west and east edges.*

## Status

**Release 1.2 is current.** It rebuilds the layout of release 1.1 from the same frozen RTL with the two banks of the
crossing bus where the specification puts them, stage 1 at the west pins and stage 2 at the east pins, and the
fabric clock tree's leaf drivers made smaller. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
`b078896`, with an empty build folder, gave **SIGNOFF PASS** under the release bars (run S10, in the run record *Full
sign-off of the routed block*), and the project's own checks that it runs after the command passed. The first clean
run, S9 on commit `1e876ec`, built the same layout and failed only the record check, since the figures had moved;
the record was renewed with `--record` on S9's files (commit `b078896`). The kit's whole DRC deck, extra rules and
density included, was run once on the release GDS (S9's, the same file as S10's) as run D2 (`-D decks=full`, run
record *The kit's whole DRC deck and its density rules*): no marker in the main and extra rules, and only
minimum-density markers, so the block is handed over unfilled. Release 1.2 is the commit tagged `v1.2`,
which carries this status and the manifest `runs/ccm-1.2-manifest.txt`; the commits after `b078896` change
documents and records only.

**Release 1.1** is commit `a0e3f7c`, tagged `v1.1`, with the layout and sign-off inputs of commit `bfc4eea`, signed off
as runs S7 and S8 (`--release`). `make final` in a clean checkout of `a0e3f7c` rebuilt that layout on 2026-12-22
with the same DEF and GDS as S7 (SHA-256 `13998edf...` and `8b20cafd...`). **Release 1.0** is commit `74ad699`,
tagged `v1.0`, signed off as runs S3 and S4 on the layout of commit `0eb5fec`. The manifests of all three releases are
in `runs/`.

The RTL was frozen at commit `81176ad`, with one later change for a timing class found in sign-off (the SRAM
wrappers' clock-gated capture banks, commit `a55424d`). The testbench and its cases are in the locked set, and
`signoff run --only lock` compares them.

### Release 1.2 targets

The crossing bus at its edges, each figure against 1.1's (run record *Crossing stages at the edges*). Own figures are
those of `make crossing-report`, `make clock-report`, `make hold-report` and `make chain-ends` on the final database;
sign-off figures those of runs S7 and S10.

| target | 1.1 (S7) | 1.2 (S10) | state |
|---|---|---|---|
| every stage-1 flop within 150 um of the west core edge, every stage-2 flop of the east | 1,936 and 766 um | 110 and 110 um | met |
| routed wire from each `cross_in` pin to its flop, and from each stage-2 flop to its `cross_out` pin, at most 300 um | 2,016 and 808 um | 224 and 141 um | met |
| `clk_fab` skew over its 274 sinks, at most 150 ps at every corner | 14 / 16 / 17 ps | 71 / 49 / 40 ps | met |
| port registers' spread (sign-off, slow), limit 500 ps | 67 ps | 60 ps | met |
| `cross_in` setup and hold at the pin (hand-off Liberty, slow setup, fast hold) | 2.043 ns and -0.038 ns | -0.087 ns and +0.303 ns | see integration notes |
| setup, worst over modes and corners (sign-off), at least +0.25 ns | +0.297 ns | +0.449 ns | met |
| hold, worst over modes and corners (sign-off), at least +0.10 ns | +0.140 ns | +0.121 ns | met, 19 ps below 1.1 |
| `clk_pix` skew, slow, every flop and SRAM clock pin, at most 400 ps | 370 ps | 379 ps | met |
| `clk_pix` insertion, slow | 1.997 ns | 2.273 ns | worse, limit 3.0 ns |
| static IR drop at virus load, VDD / VSS, at most 7.0 mV | 5.76 / 6.00 mV | 5.48 / 6.10 mV | met |
| power at virus load (sign-off), at most 68.0 mW | 67.25 mW | 68.00 mW (67.9987) | met, at the bound |
| clock tree power at virus load (sign-off), at most 11.12 mW | 10.98 mW | 11.28 mW | **missed**, see below |
| DRC (main deck), LVS, antennas | 0, clean, 0 | 0, clean, 0 | met |
| kit's extra DRC rules, whole layout | not run | 0 markers (run D2) | met |
| density (kit's deck, unfilled block) | not run | minimum-density markers only, no maximum-density marker (run D2) | handed over unfilled |
| hold cells, all (own) | 1,769 | 2,327 | worse, see below |
| hold cells on the data inputs of `u_frontend.cfg` and of `u_apply.u_coef.step` | 554 and 218 | 14 and 237 | see below |
| scan shift, latency, crossing latency, throughput | pass, 14, 2, 1000 per kcycle | pass, 14, 2, 1000 per kcycle | met |

### All targets of the specification

Figures are from sign-off run S10 unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.449 ns, TNS 0 | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +15.30 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.121 ns (fast corner) | met |
| pixel clock skew | 0.6 ns, every corner | 379 ps slow, 268 ps typical, 206 ps fast over every flop and SRAM clock pin (`make clock-report`); 225 ps over the registers (sign-off) | met |
| pixel clock insertion | 3.0 ns, every corner | at most 2.273 ns (slow) | met |
| static IR drop | 1.6% at virus power, 2% at 1.25 times | 6.10 mV, 0.51% (VSS) at 68.0 mW over the virus load window; 7.63 mV at 1.25 times | met |
| DRC, LVS, antennas | no marker | 0 DRC markers (main deck in S10, extra rules in D2), LVS clean, 0 antenna violations | met |
| outline | 3:2, 52%, locked die 4.54 to 4.595 mm2 | 2,609.76 x 1,750.14 um, 4.567 mm2, 51.8% with cells and macros | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the three survivors are shown by proofs to change no output (`make formal`) | met |
| synthesized cells | at most 62,000 (the specification's ceiling) | 48,362 | met |
| placed cells | about 31,000 estimated; corrected to about 55,000 placed and 65,000 routed at trial synthesis | 64,521 routed (53,784 placed before the tree), `TERMS` = 3 | corrected estimate, see below |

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
| `scripts/` | own checks (floorplan targets, scan shift, clock report and tables, hold cells, crossing bus, scan chain ends, Liberty check, IR map), the manifest, CI steps, pictures |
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
sink and level, the hold cells by class, the scan chain ends, the crossing bus against its edges and pins, the
equivalence of the final netlist) and `make handoff`, which writes the IR map and the hand-off folder with its
manifest. `signoff run signoff/ccm.toml -D decks=full --only drc --out DIR` runs the kit's whole DRC deck, extra rules
and density included, which sign-off leaves out at this size (over an hour). The block is one flat level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole block at once. `make stream-power` gives the power while
pixels stream, outside `make signoff`.

## Hand-off

`make handoff` writes `build/flow/handoff/ccm-1.2`: GDS, abstract LEF with the supply pins on the TopMetal1 straps,
Liberty and SPEF for each corner, Liberty of the shift mode at the slow and fast corners, the netlist, SDC for each
mode, the IR maps at virus load with their hot-spot table, and `manifest.txt`, which ties every file to the frozen
database and to the sign-off run that judged it. The manifests of the releases are committed as
`runs/ccm-1.0-manifest.txt`, `runs/ccm-1.1-manifest.txt` and `runs/ccm-1.2-manifest.txt`, generated files. Power is
68.0 mW on the virus load window (sign-off run S10). The block is handed over without metal fill: the chip's fill
covers it, and the integration notes (Gypsophila-CCM integration notes, in `doc/`) say what that fill must reach
and where it must not go, beside the outline, pins, taps and straps, clock insertion, the crossing bus timing at the
pins, resets, scan chains, port budgets and the known limits of the views.

## Open items

Nothing is pending in `signoff/pending`. Closed in 1.2: the crossing bus now stands at its edges, and the kit's whole
DRC deck and its density rules were run on the release layout. What is known and not covered:

- Clock tree power at virus load is 11.28 mW against the 11.12 mW of 1.0 (10.98 mW in 1.1), a miss of 0.16 mW.
  About 0.03 mW is the fabric trunk, which now spans the die between the two banks; the rest is the `clk_pix` tree,
  which the tree builder made one level deeper on the new placement, with single-fanout buffers that balance
  ungated branches against gated ones. Six trial layouts (run record *Crossing stages at the edges*) gave 9.59 to
  11.37 mW; the only ones below 11.28 mW lost `clk_pix` skew or hold (X3), or failed the crossing wire with
  3,042 hold cells (X5). Total power is 67.9987 mW, at the 68.0 mW bound.
- Hold cells rose from 1,769 to 2,327, most of it on SRAM data inputs (448 to 798): the SRAM clock pins now arrive
  0.38 ns before the last flop at the slow corner. On the data inputs of `u_frontend.cfg` they fell from 554 to 14,
  and on those of `u_apply.u_coef.step` they rose from 218 to 237. A tree stage that puts each pair of clock gates on
  one shared driver removed 434 of the 486 cells on `written` to `cfg` on 1.1's placement, but lost skew and clock
  power there, so it was not adopted (same record, section Gated groups).
- The last `clk_pix` sink arrives 0.28 ns later than in 1.1 (2.273 ns at the slow corner), worst hold is +0.121 ns
  against +0.140 ns, the worst clock slew at a register is 89 ps against 67 ps (at the crossing flops, whose leaf
  drivers are now `sg13g2_buf_2`), and the shift mode's worst setup slack is +15.30 ns against +15.37 ns.
- The block is handed over unfilled. The density check gives minimum-density markers on Activ, Metal1 to Metal5,
  TopMetal1 and TopMetal2 (globally and in 800 um windows), which the chip's fill must clear, and no maximum-density
  marker.
- The chains' last flops stand 646 to 1,785 um from their `scan_out` pins. The 57 cells and 13.5 mm of wire on those
  ends take 0.04% of the cell area and leave 26.1 ns or more of shift setup slack and 0.42 ns or more of hold, so
  neither the pins nor the chain ends move (`make chain-ends`).
- Sign-off's `rtl` check proves the next states of 8,126 of the 8,400 registers; the other 274 (products and sums in
  the apply unit and the solver's multiplier, listed in the verification plan, section Netlist against the RTL) rest
  on its random runs, and in a release run also 159 bits of the statistics unit's partial products. Our equivalence
  job proves the final netlist equal to the RTL at its outputs and macro pins with `scan_en` and `test_mode` at 0
  (`make equiv-final`), so a register-by-register proof of these 274 is open.
- The three surviving mutants stay survivors in the sign-off command's count. Our proofs (`tests/formal`) rest on
  the SRAM models keeping their read data between reads, and the step from each proof to its mutant is written
  reasoning in the verification plan.
- The VSS IR map shows a step of about 1.6 mV at mid-height. The database holds every VSS strap over the spine as one
  shape with full via stacks there, so the step comes from the analysis's model of those straps (run record *VSS
  straps over the spine at mid-height*). No hot spot needed clearing, so no strap was added by the ECO stage.
- Sign-off's power figure is about 20% above our own measurement on the same activity. Its engine adds the scan
  flops' internal power groups without a condition on top of the conditioned ones on every input pin, and on the
  output gives the unconditioned group, which holds the scan-enable values, a third of the transitions (run record
  *Scan-flop internal power in sign-off's power engine*). The IR analysis and the power bound above rest on the higher
  figure.
- The Liberty models are checked against the block's own port timing at one slew and load point; no capture mode
  is constrained. The integration notes list the limits of the views.
- No variant was run with other seeds or thread counts, so the spreads above are between variants, not of one flow.
