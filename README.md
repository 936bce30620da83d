# Gypsophila-CCM

Gypsophila-CCM is the adaptive colour-correction and false-colour suppression engine of an automotive front-camera
image processor, placed right after demosaic. It measures per tile how the RCCB sensor's clear channel drifts with
the illuminant and near-infrared content, fits that drift by least squares, smooths the fit across frames and
converts every pixel with a matrix interpolated from the four nearest tiles, at one pixel per clock. It also carries
a 136-bit raw-capture bus across the block on its own clock. The block is one flat level, `ccm`, in IHP SG13G2 at
133 MHz, with 15 SRAMs, on a die of 2,609.76 x 1,750.14 um.

![Routed layout](doc/images/ccm_routed.png)

*Routed layout of run S11: STAT stack west, STATE stack east, GRID macros south, TopMetal1 straps north to south,
the crossing bus across the macro-free band between the west and east edges.*

## Status

**Release 1.3 is current.** It rebuilds the layout of release 1.2 from the same frozen RTL, floorplan, pins, grid and
crossing placement with less power and area: a clock tree whose leaves fill up to the fanout limit, hold margins set
by endpoint class from a measured correlation of the flow's slack with sign-off's, a smaller routed setup margin,
cells sized down on the repaired global routes and long nets split every 600 um instead of 400 um (run record *Power
and area recovery on the 1.2 floorplan*). `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit
`0f2111a`, with an empty build folder, gave **SIGNOFF PASS** under the release bars (run S11, in the run record *Full
sign-off of the routed block*), and the project's own checks that it runs after the command passed. The record had
been renewed with `--record` on a build of the same commit's flow, whose final DEF and GDS equal S11's. The kit's
whole DRC deck, extra rules and density included, was run once on the release GDS as run D3 (`-D decks=full`, run
record *The kit's whole DRC deck and its density rules*): no marker in the 862 main and extra rules, and only
minimum-density markers, so the block is handed over unfilled. Release 1.3 is the commit tagged `v1.3`, which carries this
status and the manifest `runs/ccm-1.3-manifest.txt`. The commits after `0f2111a` change documents, records, two
comments in the flow's scripts and the input checks of three own report scripts: `make final FLOW_THREADS=8` in a
clean checkout of commit `60ef6c8`, the last to touch the flow's scripts, gave S11's DEF and GDS again, and the hold
cell, chain end and slack correlation reports of commit `dcb8246` on S11's build equal S11's own.

**Release 1.2** is commit `139d7cb`, tagged `v1.2`, with the layout and sign-off inputs of commit `b078896`, signed off
as run S10 (`--release`). `make final FLOW_THREADS=4` in a clean checkout of `b078896` rebuilt that layout on
2026-12-22 with the same DEF and GDS as S10 (SHA-256 `efe4ff2e...` and `de0e4741...`). **Release 1.1** is commit
`a0e3f7c`, tagged `v1.1`, with the layout of commit `bfc4eea`, signed off as runs S7 and S8. **Release 1.0** is commit
`74ad699`, tagged `v1.0`, signed off as runs S3 and S4 on the layout of commit `0eb5fec`. The manifests of all four
releases are in `runs/`.

The RTL was frozen at commit `81176ad`, with one later change for a timing class found in sign-off (the SRAM
wrappers' clock-gated capture banks, commit `a55424d`). The testbench and its cases are in the locked set, and
`signoff run --only lock` compares them. Release 1.3 changed neither.

### Release 1.3 targets

Power and area recovery, each figure against 1.2's. Sign-off figures are those of runs S10 and S11; own figures those
of `make hold-report`, `make clock-report`, `make clock-causes`, `make crossing-report` and `make chain-ends` on the
final database of each run, and of `make stream-power` on S10's build and on a build of commit `0f2111a` whose final
DEF equals S11's.

| target | 1.2 (S10) | 1.3 (S11) | state |
|---|---|---|---|
| power at virus load (sign-off, load window), at most 66.0 mW | 67.9987 mW | 65.977 mW | met |
| stream power (own script, typical corner), at most 1.2's | 48.69 mW with pixels flowing, 40.46 mW over the whole run | 46.84 mW, 38.83 mW | met |
| cell area without fill, at most 1,025,000 um2 | 1,054,970 um2 | 1,021,179 um2 | met |
| hold cells, all (own), at most 1,200 | 2,327 | 765 | met |
| hold cells on SRAM data inputs (own), at most 300 | 798 | 515 | **missed**, see below |
| clock tree power at virus load (sign-off), at most 10.98 mW | 11.28 mW | 9.97 mW | met |
| `clk_pix` skew over every flop and SRAM clock pin, slow, at most 400 ps | 379 ps | 380 ps | met, 1 ps above 1.2 |
| `clk_pix` insertion, slow, at most 2.3 ns | 2.273 ns | 2.167 ns | met |
| setup, worst over modes and corners (sign-off), at least +0.25 ns | +0.449 ns | +0.281 ns | met; slack given back |
| hold, worst over modes and corners (sign-off), at least +0.05 ns | +0.121 ns | +0.101 ns | met; margin given back |
| static IR drop at virus load, VDD / VSS, at most 7.0 mV | 5.48 / 6.10 mV | 5.38 / 5.88 mV | met |
| every crossing flop within 150 um of its core edge | 110 and 110 um | 110 and 110 um | met |
| routed wire from each `cross_in` pin to its flop, and from each stage-2 flop to its pin, at most 300 um | 224 and 141 um | 206 and 125 um | met |
| `clk_fab` skew, at most 150 ps at every corner (slow / typical / fast) | 71 / 49 / 40 ps | 66 / 42 / 26 ps | met |
| DRC (main deck), LVS, antennas | 0, clean, 0 | 0, clean, 0 | met |
| kit's whole DRC deck (`-D decks=full`), no marker outside the minimum-density rules | 862 rules, 0 markers; 103 minimum-density markers (D2) | 862 rules, 0 markers; 104 minimum-density markers, no maximum (D3) | met; handed over unfilled |
| equivalence of the final netlist with the RTL | equivalent | equivalent | met |
| scan shift, latency, crossing latency, throughput | pass, 14, 2, 1000 per kcycle | pass, 14, 2, 1000 per kcycle | met |

### All targets of the specification

Figures are from sign-off run S11 unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| pixel clock, setup | 7.5 ns (133 MHz), slow corner | worst slack +0.281 ns, TNS 0 | met |
| fabric clock, setup | 8.0 ns (125 MHz) | met within the same worst slack | met |
| scan shift | 40 ns, both clocks | worst setup slack +15.56 ns | met |
| hold | 50 ps uncertainty, every corner | worst slack +0.101 ns (fast corner) | met |
| pixel clock skew | 0.6 ns, every corner | 380 ps slow, 232 ps typical, 171 ps fast over every flop and SRAM clock pin (`make clock-report`); 202 ps over the registers (sign-off) | met |
| pixel clock insertion | 3.0 ns, every corner | at most 2.167 ns (slow) | met |
| static IR drop | 1.6% at virus power, 2% at 1.25 times | 5.88 mV, 0.49% (VSS) at 66.0 mW over the virus load window | met |
| DRC, LVS, antennas | no marker | 0 DRC markers (main deck), LVS clean, 0 antenna violations | met |
| outline | 3:2, 52%, locked die 4.54 to 4.595 mm2 | 2,609.76 x 1,750.14 um, 4.567 mm2, 51.1% with cells and macros | met |
| throughput | 1 pixel a clock | 1000 pixels per kcycle (bench `stream`) | met |
| latency | at most 16 cycles | 14 cycles (bench `stream`) | met |
| crossing bus latency | exactly 2 fabric cycles | 2 (bench `stream`) | met |
| full-grid refit | under 86,400 cycles | at most 15,041 cycles, probed every 64 cycles (bench `stream`) | met |
| coverage | 90% lines and branches | 96.6% lines, 93.2% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20; the three survivors are shown by proofs to change no output (`make formal`) | met |
| synthesized cells | at most 62,000 (the specification's ceiling) | 48,362 | met |
| placed cells | about 31,000 estimated; corrected to about 55,000 placed and 65,000 routed at trial synthesis | 60,954 routed (53,784 placed before the tree), `TERMS` = 3 | corrected estimate, see below |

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
runs the sign-off command on it, then the project's own checks and figures (routed floorplan targets, scan shift
through all nine chains, the four-state reset check, the clock tree figures at every corner with their tables by
sink and level and each SRAM clock pin against its registers, the hold cells by class, the scan chain ends, the
crossing bus against its edges and pins, the flow's slack against sign-off's by endpoint class, the equivalence of
the final netlist) and `make handoff`, which writes the IR map and the hand-off folder with its
manifest. `signoff run signoff/ccm.toml -D decks=full --only drc --out DIR` runs the kit's whole DRC deck, extra rules
and density included, which sign-off leaves out at this size (over an hour). The block is one flat level, so flat timing across a hierarchy
does not apply: the sign-off command times the whole block at once. `make stream-power` gives the power while
pixels stream, outside `make signoff`.

## Hand-off

`make handoff` writes `build/flow/handoff/ccm-1.3`: GDS, abstract LEF with the supply pins on the TopMetal1 straps,
Liberty and SPEF for each corner, Liberty of the shift mode at the slow and fast corners, the netlist, SDC for each
mode, the IR maps at virus load with their hot-spot table, and `manifest.txt`, which ties every file to the frozen
database and to the sign-off run that judged it. The manifests of the releases are committed as
`runs/ccm-1.0-manifest.txt` to `runs/ccm-1.3-manifest.txt`, generated files. Power is 66.0 mW on the virus load
window (sign-off run S11). The block is handed over without metal fill: the chip's fill covers it, and the
integration notes (Gypsophila-CCM integration notes, in `doc/`) say what that fill must reach and where it must not
go, beside the outline, pins, taps and straps, clock insertion, the crossing bus timing at the pins, resets, scan
chains, port budgets and the known limits of the views.

## Open items

Nothing is pending in `signoff/pending`. Closed in 1.3: power, cell area, the hold cells in all and the clock tree
power are below their targets, stream power is below 1.2's, the routed margins rest on a measured correlation with
sign-off, and the three pairs of repeated script code share one helper each. What is known and not covered:

- Hold cells on the SRAM data inputs: 515 against the target of 300 (798 in 1.2). The macros' data inputs hold
  0.36 to 0.41 ns after the clock at the fast corner, against about 0.23 ns of clock to output of the launching flop,
  and the launching registers arrive 0.03 to 0.11 ns after their macro on average, so nearly every data input
  needs one delay cell. Sparing most of them needs the macros clocked about 0.2 ns ahead of those registers at the
  fast corner. Three attempts
  (hold margins by class; a clock lead of the macros in the tree; a tighter tree with that lead) gave 507, 454 and
  615 cells, and the one that gave 454 broke the 400 ps skew target (run record *Power and area recovery on the 1.2
  floorplan*, section SRAM inputs).
- Worse than 1.2, each by design or with its cause: setup +0.281 against +0.449 ns and hold +0.101 against
  +0.121 ns, since the margins were given back; `clk_pix` skew 380 against 379 ps at the slow corner, as the new tree spreads; the worst clock
  slew at a register 93 against 89 ps, since the leaves now aim at 0.13 ns; the flops draw 34.61 against 34.16 mW at
  virus load, on the slower data edges of nets with fewer repeaters; the scan chains' last flops stand up to 2,128 um
  from their `scan_out` pins (1,785 um), with at least 25.81 ns of shift setup slack (26.10 ns) and 0.26 ns of hold
  slack (0.42 ns), since the chain order follows the new tree; the `clk_pix` pin now drives 879 um of net to the
  tree's root buffer near the core centre, 107 fF in the Liberty models against 12 fF, which the tree builder chose
  with the new leaf settings (integration notes, section Clocks).
- The `clk_pix` tree still carries buffers that drive a single load: 149 on the tree stage's database of S11 against
  123 in 1.2, 25 of them driving one clock gate alone (5 in 1.2). They balance ungated branches and lone gates
  against the deeper gated subtrees. The clock tree power target was met by fuller leaves (1,269 against 1,351), not
  by removing them, and no tree setting that removes them was found (run record *Power and area recovery on the 1.2
  floorplan*, section Tree probes).
- The power recovery stage on the global routes gives back little: 0.10 mW and 2,007 um2 against the same flow
  without it (run Y6), for 0.13 ns of setup slack. Most of the gain came from the tree and the long-net repeaters.
- 3,843 tie cells take 27,891 um2. The layout tool gives every tied SRAM pin (byte masks and BIST inputs) a tie of
  its own, and splits shared ties on those pins again, so they stay.
- The slack correlation was measured on one layout, 1.2's, and the margins were then checked on 1.3's by sign-off.
- The block is handed over unfilled. The density check gives minimum-density markers only, which the chip's fill
  must clear (integration notes, section Fill and density).
- Sign-off's `rtl` check proves the next states of 8,123 of the 8,400 registers in S11 (8,126 in S10); the other 277
  (products and sums in the apply unit and the solver's multiplier, listed in the verification plan, section Netlist
  against the RTL, and in S11 also `u_apply.s2_clip[0]` and `[1]`) rest on its random runs. Our equivalence job proves the final netlist equal to the RTL at its outputs and macro pins
  with `scan_en` and `test_mode` at 0 (`make equiv-final`), so a register-by-register proof of these 277 is open.
- The three surviving mutants stay survivors in the sign-off command's count. Our proofs (`tests/formal`) rest on
  the SRAM models keeping their read data between reads, and the step from each proof to its mutant is written
  reasoning in the verification plan.
- The VSS IR map still shows the step at mid-height that earlier releases showed (about 1.6 mV in S3). The database holds every VSS strap over the spine
  as one shape with full via stacks there, so the step comes from the analysis's model of those straps (run record
  *VSS straps over the spine at mid-height*). No hot spot needed clearing, so no strap was added by the ECO stage.
- Sign-off's power figure is about 20% above our own measurement on the same activity. Its engine adds the scan
  flops' internal power groups without a condition on top of the conditioned ones on every input pin (run record
  *Scan-flop internal power in sign-off's power engine*). The IR analysis and the power targets above rest on the
  higher figure; the stream power is our own script's.
- The Liberty models are checked against the block's own port timing at one slew and load point; no capture mode
  is constrained. The integration notes list the limits of the views.
- No variant was run with another placement seed. The flow gave the same DEF with four and eight threads (release
  1.2 rebuilt with four, S10 with eight; S11 with eight and its record build with eight, run Y4 with four), so the
  spreads in the records are between variants, not of one flow.
