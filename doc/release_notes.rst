Release notes
=============

Release 1.6
-----------

Release 1.6 fixes a start of frame that swapped in a refit's grid and was still dropped as a bank conflict. The
solver now ends a refit with the grid write of its last result, so the swap, the bank check and the request drop
see one end (commit ``3a8af75``). The block is laid out again with three changes to the flow that the new netlist
needed to close the 150 MHz grade, signed off at both periods under the release bars, and tagged ``v1.6``. Its layout
and sign-off inputs are those of commit ``0038ced``, and the commits after it change documents and records only. The
fix, its tests and its runs are in run record *Refit end and the bank conflict*.

Runs and files
~~~~~~~~~~~~~~

====  =========  ======================================================================================
Run   Commit     Outcome
====  =========  ======================================================================================
S17   57945f3    ``make signoff --release``: stopped at the global-route guard, -0.131 ns setup at
                 6.666 ns after the power recovery's limit repair.
S18   40d1f7e    The same: routed -0.174 ns at 6.666 ns, and the ECO stage made it -0.268 ns. The 133 MHz
                 sign-off failed only its record, which held 1.4's figures.
S19   63f5281    The same on the new flow: both sign-offs failed only the record (excepted endpoints). The
                 record was renewed on S19's build, and the slack correlation's consistency test widened.
S21   0038ced    ``make signoff --release`` in a clean checkout: SIGNOFF PASS for both, 30 checks
                 each, own checks and both equivalence proofs passed, hand-off ``ccm-1.6`` written.
                 The same DEF, GDS and netlist as S19.
====  =========  ======================================================================================

Files of release 1.6, from ``runs/ccm-1.6-manifest.txt``:

===================  ================================================================  ==============
File                 SHA-256                                                           Built by
===================  ================================================================  ==============
Final DEF            cb337f90e506e352a90d0fd963b093b6d88802b9a175f31f32bc010cf46c2682  S19, S21
Final GDS            215f43c80823f4be79f1978bcb66d9cb8a9b50fe3c2af8e812ff7a4afa80f987  S19, S21
Synthesized netlist  e2771c9f30235ea5f2ef5abf4a20018be57b0582a8f38a7dfe7f4fe9a3c7711f  S19, S21
===================  ================================================================  ==============

Changes
~~~~~~~

- RTL: ``refit_busy`` is the solver's ``running`` and not ``grid_pending``, and ``running`` clears on
  ``grid_pending`` (``rtl/ccm_solver.sv``).
- Tests: the refit unit test of the whole block has a bank conflict case, and the solver unit test requires the
  refit to end in the cycle that takes its last result. Both fail on 1.5's RTL.
- Flow: setup is repaired again after the power recovery on the global routes, both setup repairs there aim at
  0.20 ns, the routed repair keeps rounds of small gain and may take six (``tools/``), and the ECO stage undoes a
  repair that ends below zero and below where it began.
- Own checks: the slack correlation allows 1 ps between the command's worst record and its rows.
- Documents: the interface states the refit's end and the swap rule as seen at the port (section Where requests
  meet).

Against release 1.5
~~~~~~~~~~~~~~~~~~~

=============================================  ==========================  ==========================
Figure                                         1.5 (S16), 133 / 150 MHz    1.6 (S19), 133 / 150 MHz
=============================================  ==========================  ==========================
SIGNOFF PASS under ``--release``               PASS, PASS                  PASS, PASS (S21)
Setup, func slow, TNS 0                        +0.922 / +0.088 ns          +0.962 / +0.128 ns
Hold, worst (fast)                             +0.071 ns                   +0.054 ns
Power, virus load window                       65.95 / 72.89 mW            67.29 / 74.39 mW
Static IR drop, worst                          5.95 / 6.63 mV              6.42 / 7.15 mV
Cell area, placed cells                        1,037,957 um2, 62,302       1,049,964 um2, 63,876
Hold cells, on SRAM inputs                     675, 498                    592, 436
``clk_pix`` skew, slow / typ / fast            360 / 244 / 176 ps          359 / 262 / 200 ps
``clk_pix`` insertion, slow                    2.020 ns                    2.009 ns
``clk_fab`` skew, slow / typ / fast            69 / 74 / 74 ps             76 / 71 / 68 ps
Synthesized cells                              49,185                      49,060
Latency, throughput, crossing, bench refit     14, 1000/kcycle, 2, 15,041  14, 1000/kcycle, 2, 15,041
(case stream)
Coverage, mutants                              96.6%, 93.2%; 30, 17        96.6%, 93.2%; 30, 17
=============================================  ==========================  ==========================

Stream power was not measured again on 1.6's layout.

Release 1.5
-----------

Release 1.5 changes the RTL for the first time since release 1.0. A refit ended only when the solver saw the grid
complete after its last result, and a start-of-frame pixel that reached the decode stage on the first cycle after the
last grid write swapped the halves before it looked. The refit then never ended and no later request was accepted
until ``rst_pix_n``. The solver now ends the refit once its last result is taken (commit ``e9f70f3``). The block is
laid out again from the new netlist with release 1.4's constraints, floorplan and flow, signed off at both periods
under the release bars, and tagged ``v1.5``. Its layout and sign-off inputs are those of commit ``7a3a36c``, and the
commits after it change documents and records only. The fix, its tests and its runs are in run record *Refit end at
a start of frame*.

Runs and files
~~~~~~~~~~~~~~

====  =========  ======================================================================================
Run   Commit     Outcome
====  =========  ======================================================================================
S15   73326b7    ``make signoff --release``: SIGNOFF PASS for both configurations, 30 checks each. The hold
                 and crossing reports stopped on chain shapes their scripts had not met. After ``87044c1``
                 and ``7a3a36c`` the own checks passed on S15's build and the hand-off ``ccm-1.5`` was written.
S16   7a3a36c    ``make signoff --release`` in a clean checkout, about 85 minutes: SIGNOFF PASS for both,
                 30 checks each, the own checks passed, the final netlist proved equivalent to the placed
                 netlist, and the hand-off ``ccm-1.5`` was written. The same DEF, GDS, netlist and figures
                 as S15.
D6    7a3a36c    The kit's whole DRC deck on S15's GDS, 97 minutes: 103 minimum-density markers, the same
                 rules and counts as 1.4's D5, and no other marker.
====  =========  ======================================================================================

Files of release 1.5, from ``runs/ccm-1.5-manifest.txt``:

===================  ================================================================  ==============
File                 SHA-256                                                           Built by
===================  ================================================================  ==============
Final DEF            8ad0f8465bbe6c953f0d116d35e23d3ca32ad5d2f689745a46fac989cdc13d82  S15, S16
Final GDS            8ca729d29179b54eb463c0f8a08f67faada8e12f94f6752eea0dafa2820aac2b  S15, S16
Synthesized netlist  28eddd3f366f772ee4c1577efe160d74ae748cfa050f8983fcd50e8b7ca8163a  S15, S16
===================  ================================================================  ==============

Changes
~~~~~~~

- RTL: the solver's last program step waits for the last result alone (``rtl/ccm_solver.sv``). Requests are still
  dropped while a completed grid waits.
- Tests: the refit unit test of the whole block (``tests/unit/ccm_refit``) takes a start of frame on each edge from
  three before to three after the first swapping edge at ``TERMS`` = 2, 3 and 4, and the solver unit test's smoother
  model raises ``grid_pending`` with the last result. Both fail on 1.4's RTL.
- Own checks: the hold report classes a hold chain that ends on logic by the endpoints behind it, and the crossing
  report takes a ``scan_out`` branch beside an output path as a scan branch.
- Documents: the interface states the refit bounds at every ``TERMS`` and while frames stream, the range check of
  ``WIDTH`` and ``HEIGHT`` on their whole data, the start of the divider, the latency after a stall and the rise of
  ``s_axis_tready``, and the integration notes allow either clock to stop.

Against release 1.4
~~~~~~~~~~~~~~~~~~~

=============================================  ==========================  ==========================
Figure                                         1.4 (S14), 133 / 150 MHz    1.5 (S15), 133 / 150 MHz
=============================================  ==========================  ==========================
SIGNOFF PASS under ``--release``               PASS, PASS                  PASS, PASS
Setup, func slow, TNS 0                        +0.963 / +0.129 ns          +0.922 / +0.088 ns
Hold, worst (fast)                             +0.067 ns                   +0.071 ns
Power, virus load window                       66.49 / 73.50 mW            65.95 / 72.89 mW
Static IR drop, worst                          5.81 / 6.47 mV              5.95 / 6.63 mV
Cell area, placed cells                        1,042,233 um2, 62,720       1,037,957 um2, 62,302
Hold cells, on SRAM inputs                     832, 599                    675, 498
``clk_pix`` skew, slow / typ / fast            317 / 214 / 167 ps          360 / 244 / 176 ps
``clk_pix`` insertion, slow                    2.080 ns                    2.020 ns
``clk_fab`` skew, slow / typ / fast            48 / 55 / 59 ps             69 / 74 / 74 ps
Clock pin loads, slow models                   10.1 / 11.3 fF              10.7 / 11.1 fF
Synthesized cells                              49,119                      49,185
Latency, throughput, crossing, bench refit     14, 1000/kcycle, 2, 15,041  14, 1000/kcycle, 2, 15,041
(case stream)
Coverage, mutants                              96.6%, 93.2%; 30, 17        96.6%, 93.2%; 30, 17
Stream power at 133 MHz, typical corner        47.3 mW flowing, 39.1 mW    46.8 mW flowing, 38.7 mW
(own, for information)                         whole run                   whole run
=============================================  ==========================  ==========================

Worse than 1.4: setup at 150 MHz (0.041 ns thinner), ``clk_pix`` skew (43 ps wider at the slow corner), ``clk_fab``
skew (21 ps at the slow corner) and the IR drop (0.14 and 0.16 mV). Every figure stays within its limit, and so
do release 1.4's own bars: at least +0.05 ns of setup and hold, at most 68.0 mW at virus load and 10.5 mW in the
clock trees at 133 MHz (9.40 mW), 1,060,000 um2 of cells, 1,000 hold cells, 400 ps of ``clk_pix`` skew and 2.3 ns
of insertion at the slow corner, 15 fF at a clock pin and 150 ps of ``clk_fab`` skew. The cause was not traced beyond the new netlist: the flow and its settings
are those of 1.4, and no variant was run with another placement seed.

Release 1.4
-----------

Release 1.4 is commit ``99597e7``, tagged ``v1.4``. It is one layout, F5, built by the flow for the 150 MHz speed
grade (``clk_pix`` at 6.666 ns) and signed off twice on the same DEF and GDS under the release bars, with
``signoff/ccm.toml`` at the specification's 133 MHz and with ``signoff/ccm_150.toml`` at 150 MHz. The locked limits of
the two configurations differ only in the clock period. The layout and the sign-off inputs come from the release
commit itself, and the manifest ``runs/ccm-1.4-manifest.txt`` names both sign-off runs. The commits after ``99597e7``
add documents, records and reports (``make grade-slack``, the slack correlation at both periods, ``make
wire-load``, ``endpoint_record.py --compare``), and none of them touches the flow, the constraints or the RTL.

Runs and files
~~~~~~~~~~~~~~

Every S run below is ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout, which runs the sign-off command
with both configurations, then the project's own checks and the hand-off. Run S14, with ``FLOW_THREADS=8`` and an
empty build folder, took about 42 minutes and gave SIGNOFF PASS for ``ccm`` and for ``ccm_150``. The runs are
described in run record *Full sign-off of the routed block*, section Release 1.4: runs S12 to S14.

====  =========  ======  ======================================================================================
Run   Commit     Layout  Outcome
====  =========  ======  ======================================================================================
S12   0fd0945    F4      SIGNOFF PASS for both configurations. The direct equivalence of the final netlist with
                         the RTL stayed undecided after 3,600 s (116 points of ``u_apply``), and no hand-off was
                         written.
S13   73eec89    F5      SIGNOFF PASS for both, 30 checks each, and the own checks passed. Stopped in the same
                         equivalence job.
D5    916d60f    F5      The kit's whole DRC deck on F5's GDS, 103 minimum-density markers and no other marker.
S14   99597e7    F5      SIGNOFF PASS for both, 30 checks each. The own checks passed, the final netlist was
                         proved equivalent to the placed netlist, and the hand-off ``ccm-1.4`` was written.
B2    6c9d24e    F5      Rebuild without the release bars. SIGNOFF PASS for both, 30 checks each, the own
                         checks passed, and the hand-off manifest differs from the release's only in the commit.
====  =========  ======  ======================================================================================

The sign-off record that S13 and S14 compare with was renewed at commit ``73eec89`` on a clean build of commit
``916d60f``, whose final DEF and GDS are F5's. The record for S12 was renewed at commit ``0fd0945`` on a build of
commit ``65e154e`` (DEF ``3b81ddde...``, GDS ``586b0a39...``). Files of release 1.4, from
``runs/ccm-1.4-manifest.txt``:

===================  ================================================================  ==============
File                 SHA-256                                                           Built by
===================  ================================================================  ==============
Final DEF            04c470549b322297c60e2d46cf874905329d6f278834427301b815da8a1457cc  F5, S13, S14, B2
Final GDS            3b6d4ecbb10c21b1b91e0e378a757aa6e4254382e0d4ed8c18c05e7ece2c40d9  F5, S13, S14, B2
Synthesized netlist  66d70030e68a0cd0021effe71fadf48da0502c5a333a307ece04b0d3516510eb  S14, B2
===================  ================================================================  ==============

S13, S14 and B2 ran with eight threads and rebuilt F5's files exactly. No variant was run with another placement seed,
so the spreads between runs in the records are between variants, not of one flow.

Changes
~~~~~~~

- The RTL is unchanged. It is still the RTL frozen at commit ``81176ad`` with the one later change of release 1.0.
- Constraints. ``constraints/ccm_func_150.sdc`` sets the pixel period to 6.666 ns and sources
  ``constraints/ccm_func.sdc``, which takes the period from ``pixel_period_ns`` (7.5 ns unless set) and bounds the
  pixel reset by one period. The layout flow builds for the grade, since ``constraints/ccm_flow.sdc`` sources the
  grade's constraints. The hold uncertainty is set once as ``hold_uncertainty_ns``, and the flow's hold margins read
  it from there.
- Sign-off. The grade's locked limits (``signoff/ccm_150.limits.toml``) and configuration were added, and what both
  configurations share moved into ``signoff/ccm_common.toml``. ``make signoff`` judges the same files with both.
- Clock trees. Each clock port drives an ``sg13g2_buf_8`` placed at its pin, which drives a second ``sg13g2_buf_8``
  at the mean position of the clock's sinks, and the tree is built from that root buffer. The fabric tree's leaves
  are found by query as the drivers of the ``clk_fab`` flops' clock pins, and F5 changed 23 of its 35 leaves to
  ``sg13g2_buf_2``.
- Flow. Global routing with its repairs, power recovery and antenna repair is a stage of its own (``make groute``)
  that tables every setup endpoint below the routed margin. The routed repair pads hold only at endpoints that miss
  the flow's margins. The routed setup margin stays 0.40 ns on the nominal extraction.
- Equivalence. The final netlist is proved against the placed netlist, which ``make equiv`` proves against the RTL,
  both with ``scan_en`` and ``test_mode`` at 0.
- Floorplan and power grid are unchanged. The outline, pins, straps and taps are those of releases 1.0 to 1.3.
- Hand-off views. The GDS, the abstract LEF, the netlist and the SPEF of each corner come once. The 133 MHz models
  are ``ccm_slow.lib``, ``ccm_typ.lib`` and ``ccm_fast.lib`` with ``ccm_func.sdc``, the grade's models are
  ``ccm_func_150_slow.lib``, ``_typ.lib`` and ``_fast.lib`` with ``ccm_func_150.sdc``, and the shift models
  ``ccm_shift_slow.lib`` and ``ccm_shift_fast.lib`` with ``ccm_shift.sdc`` serve both. ``make liberty-check`` fails
  on a clock pin above 15 fF, and ``make ir-map-150`` maps the grade's drop.

The trial at 6.666 ns on 1.3's RTL and flow (run F1) found no endpoint below zero even before repair, with a worst
of +0.03 ns on the global routes, so no RTL path needed rebalancing and the freeze was kept (run record *The 150
MHz grade: trial*). The gap between the flow's nominal slack and sign-off's on 1.3 lies in the cells, which lose
0.18 to 0.22 ns over 25 to 40 levels under 12% more load, and in the clock arrivals, not in the wires' own RC (run
record *Slack correlation: the flow against sign-off*, section Where the 1.3 gap lies). The cells' part holds the
wire's capacitance, which is half or more of these paths' load (run record *The 150 MHz grade: trial*, section
Wire load). The clock pin buffers
answer 1.3's 107.2 fF at the ``clk_pix`` pin. With the pin buffer alone (run F2) the tree branched at the north
edge and lost about 0.2 ns of setup, so run F3 added the root buffer. On F3 the layout tool's own padding of
endpoints that met the margins narrowly took 315 hold cells and brought the total to 1,118, which run F4 removed.
Runs F2 to F5 and the partial sign-offs P8 to P11 are in run record *The 150 MHz grade: closure*.

Closed in 1.4 were the grade at 6.666 ns, the clock pin loads, the slack correlation on the new layout with the 1.3
gap traced, the hold uncertainty read from the constraints, and the hand-off for both grades.

After the release, with no change to the RTL, the constraints or the flow, the reports and records were completed.
``make slack-correlation`` traces the five worst sign-off endpoints of every class and so runs at 133 MHz as well as
150 MHz (it failed at 133 MHz before, since it traced only endpoints near zero). ``make wire-load`` measured the
wire's share of the load on the trial's database (run B3), which withdrew the trial's conclusion that placement does
not set the worst paths. The swing from F4 to F5 was traced to the tree stage's setup repair taking another course,
with the clock arrivals unchanged (runs B4 and B2, run record *The 150 MHz grade: closure*).

Against release 1.3
~~~~~~~~~~~~~~~~~~~

Layout F5 as signed off in run S14 at both periods, against layout 1.3 as signed off in run S11 at 7.5 ns. Worst
sign-off slack by endpoint class in ns (``make grade-slack`` on S14's build, 1.3 from S11's correlation report in
run record *Slack correlation: the flow against sign-off*):

==============  ===============  ===============  ===============  ==============  ==============
Class           1.3 setup, slow  1.4 setup, slow  1.4 setup, slow  1.3 hold, fast  1.4 hold, fast
                (7.5 ns)         (7.5 ns)         (6.666 ns)
==============  ===============  ===============  ===============  ==============  ==============
flop to flop    +0.281           +0.963           +0.129           +0.101          +0.108
SRAM inputs     +0.941           +1.084           +0.250           +0.145          +0.125
SRAM outputs    +1.091           +1.229           +0.395           +1.663          +1.622
ports           +1.225           +1.521           +0.687           +0.155          +0.067
crossing        +1.905           +2.687           +2.687           +0.123          +0.101
==============  ===============  ===============  ===============  ==============  ==============

Hold is the same at both periods, since it does not depend on the period. Power at the virus load window by group
(sign-off), in mW:

=================  ==========  ==========  ==========
Group              1.3 (S11)   1.4, 7.5    1.4, 6.666
=================  ==========  ==========  ==========
Sequential         34.61       33.99       37.75
Combinational      20.09       21.47       23.41
Clock trees        9.97        9.72        10.87
Macros             1.31        1.31        1.47
Total              65.98       66.49       73.50
=================  ==========  ==========  ==========

Area, hold cells and clocks (own checks on S14's final database, cell classes from ``make cell-classes``):

=====================================  =====================  =====================
Figure                                 1.3 (S11)              1.4 (S14)
=====================================  =====================  =====================
Cell area                              1,021,179 um2          1,042,233 um2
Cells                                  60,954                 62,720
Logic, inverters, repair buffers       -                      +20,521 um2
Hold cells, all (SRAM inputs)          765 (515)              832 (599)
``clk_pix`` skew, slow / typ / fast    380 / 232 / 171 ps     317 / 214 / 167 ps
``clk_pix`` insertion, slow            2.167 ns               2.080 ns
``clk_fab`` skew, slow / typ / fast    66 / 42 / 26 ps        48 / 55 / 59 ps
Clock pin load, slow models            107.2 fF (clk_pix)     10.1 (clk_pix), 11.3 (clk_fab) fF
=====================================  =====================  =====================

The records hold no 1.3 count by the same script, so the logic row gives 1.4's change alone. Of the 21,054 um2
more, 20,521 um2 are the repair for the faster period, 1,101 um2 hold cells and 325 um2 flops and ties, against
860 um2 less in the clock trees and 33 um2 less of antenna diodes (physical design notes, section Routing).

The release's limits on these figures were at most 68.0 mW at virus load and 10.5 mW in the clock trees at
133 MHz, at most 1,060,000 um2 of cells and 1,000 hold cells, at most 400 ps of ``clk_pix`` skew and 2.3 ns of
insertion at the slow corner, at most 15 fF at a clock pin and at most 150 ps of ``clk_fab`` skew. Every one was
met. The other targets of the release stood as follows, with the own figures from ``make crossing-report``, ``make
liberty-check``, ``make ir-map-150`` and ``make stream-power virus-power`` on S14's build:

=============================================  ==========================  =============================  ==========================
Target of release 1.4                          1.3 (S11, 7.5 ns)           1.4 at 150 MHz (``ccm_150``)   1.4 at 133 MHz (``ccm``)
=============================================  ==========================  =============================  ==========================
SIGNOFF PASS under ``--release``               PASS                        PASS, 30 checks                PASS, 30 checks
Setup, worst over modes and corners, at least  +0.281 ns                   +0.129 ns, TNS 0               +0.963 ns, TNS 0
+0.05 ns, TNS 0
Hold, worst over modes and corners, at least   +0.101 ns                   +0.067 ns                      +0.067 ns
+0.05 ns
Static IR drop, at most 7.0 mV at 133 MHz,     5.88 mV, 0.49%              6.47 mV, 0.54%                 5.81 mV, 0.48%
the grade within the 1.6% limit
IR drop at 1.25 times the power, at most 2%    7.35 mV                     8.09 mV, 0.67% (VSS)           7.26 mV
(own)
Cells and macros, at most 53% of the die       51.1%                       51.55%                         same layout
Latency, throughput, crossing, bench refit     14, 1000/kcycle, 2, 15,041  14, 1000/kcycle, 2, 15,041     14, 1000/kcycle, 2, 15,041
(case stream) under 86,400 cycles
Coverage, at least 96.0% lines, 92.5%          96.6%, 93.2%                96.6%, 93.2%                   96.6%, 93.2%
branches
Mutants 30 of 30, at least 17 of 20 in         30, 17                      30, 17                         30, 17
control
Final netlist equivalent to the RTL            equivalent                  equivalent in two proofs       same netlist
                                                                           (final to placed, placed to
                                                                           RTL)
Scan shift through every chain, four-state     pass                        9 chains, 8,400 flops, pass    same
reset check
Crossing banks within 150 um of their edge     110, 110 um                 109, 110 um                    same layout
Pin-to-flop wire, at most 300 um               206, 125 um                 176, 130 um                    same layout
DRC, LVS, antennas                             0, clean, 0                 0, clean, 0                    0, clean, 0
Kit's whole DRC deck, no marker outside        104 density markers (D3)    103 density markers, 0         same GDS
minimum density                                                            others (D5, same GDS)
Stream power at 133 MHz, typical corner        46.8 mW flowing, 38.8 mW    -                              47.3 mW flowing, 39.1 mW
(own, for information)                         whole run                                                  whole run
=============================================  ==========================  =============================  ==========================

The 1.3 drop at 1.25 times the power is the one given for S11 in the physical design notes, section Crossing bus,
and the 1.3 stream power is that of the integration notes, section Power. The records hold no stream power at
150 MHz, since it was measured at 133 MHz only. Synthesis gave 49,119 cells against 48,362, the routed wire is
4.49 m against 4.51 m, and the sign-off ``rtl`` check left 275 points to its random cycles against 277 (S14 against
S11). The synthesized netlist in ``runs/ccm-1.4-manifest.txt`` differs from the one that the manifests of 1.0 to 1.3
share.

Figures worse than 1.3, with their causes:

- Hold is +0.067 ns against +0.101 ns. The worst hold paths run from the ``scan_in`` ports to their chains' first
  flops at the fast corner, port paths whose input has no minimum delay. The routed repair now pads them only where
  the flow's margin is missed, which was the change that removed the tool's blanket padding (run F4).
- Cell area is 21,054 um2 larger, from the repair for the faster period. The same cause gives 0.51 mW more at the
  133 MHz virus load (combinational group 21.47 against 20.09 mW) and 0.4 mW more stream power with pixels flowing.
- ``clk_fab`` skew is 55 and 59 ps at the typical and fast corners against 42 and 26 ps, while the slow corner
  improved from 66 to 48 ps. The fabric tree now starts at a pin buffer and a root buffer 1.3 mm from the pin, and
  its two banks stand 2.3 mm apart.
- The SRAM data inputs take 599 hold cells against 515. The macros' data inputs hold 0.36 to 0.41 ns after the clock
  at the fast corner. Sparing these cells needs the macros clocked ahead of their launching registers, which three
  attempts in 1.3 did not reach within the skew target.
- The direct proof of the final netlist against the RTL stayed undecided after 3,600 s in run S12, since the
  layout's repair rebuilds 1,266 cones, so the proof now goes through the placed netlist. Sign-off's ``rtl`` check
  proves the next states of 8,125 of the 8,400 registers and leaves the other 275 to its random runs.

Release 1.3
-----------

Release 1.3 is commit ``599eb58``. It is tagged ``v1.3``. The
sign-off was recorded in commit ``60ef6c8``, and the commits after it up to ``599eb58`` add records, notes, report
scripts and README text, none of which touches the flow, the constraints or the RTL. The layout and the sign-off
inputs are those of commit ``0f2111a``, where the sign-off record was renewed on a build of the committed flow whose
final DEF equals that of run Y4. The manifest is ``runs/ccm-1.3-manifest.txt``.

- Run S11, ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release`` in a clean checkout of ``0f2111a``, 42 minutes,
  gave SIGNOFF PASS with 30 checks, and the own checks passed (765 hold cells classed, the final netlist's
  equivalence in 111 s, hand-off). See run record *Full sign-off of the routed block*, section S11.
- Run D3 ran the kit's whole DRC deck on S11's GDS. It left 862 rules without a marker and 104 minimum-density
  markers of the unfilled block.
- Run B1, ``make final FLOW_THREADS=4`` in a clean checkout of ``0f2111a``, rebuilt the release during release 1.4
  and gave S11's DEF and GDS.

===================  ================================================================  ==============
File                 SHA-256                                                           Built by
===================  ================================================================  ==============
Final DEF            585e3933d28c955a8af815b5472e39bdecf750af8817a7dcf0b50967e4171c6a  S11, B1
Final GDS            2940d51785aa589306dedc79ce50506944e798806ffeac898ce69cbd3232c139  S11, B1
Synthesized netlist  41f17c87e5a24615019dbd4309630b3cc04d1703c46419d099cc322e91b96321  S11
===================  ================================================================  ==============

Release 1.3 changed the layout flow, on 1.2's floorplan, pins, grid and crossing placement:

- Clock tree leaves aim at 0.13 ns of slew and clusters may span 200 um, so the leaves fill up to the fanout limit.
- Hold margins are set by class from the slack correlation, 0.06 ns for flop to flop paths and 0.10 ns at the SRAM
  clock pins and the first crossing stage, as extra hold uncertainty in the flow's sessions. Until 1.2 every endpoint
  was padded to 0.10 ns.
- The routed setup margin is 0.40 ns on the nominal extraction, down from 0.45 ns.
- Power is recovered on the repaired global routes.
- Long nets are split every 600 um (400 um before).
- ``make signoff`` also writes the slack correlation and each SRAM clock pin against its registers.

The RTL, the constraints, the floorplan, the power grid and the set of hand-off views did not change. The trial runs
Y1 to Y7 are in run record *Power and area recovery on the 1.2 floorplan*, and its section Release 1.3 against 1.2
(S10 to S11) compares the two layouts by power group, cell class and clock figures, ``clk_pix`` latency included.

========================================  ========================  ========================
Figure                                    1.2 (S10)                 1.3 (S11)
========================================  ========================  ========================
Worst setup, worst hold                   +0.449, +0.121 ns         +0.281, +0.101 ns
Clock skew over the registers             225 ps                    202 ps
Port skew, clock slew                     60 ps, 89 ps              56 ps, 93 ps
Power, virus load window                  68.0 mW (67.9987)         66.0 mW (65.977)
Clock tree power, virus load              11.28 mW                  9.97 mW
Sequential, combinational, macros         34.16, 21.25, 1.31 mW     34.61, 20.09, 1.31 mW
IR drop, VDD and VSS                      5.48, 6.10 mV             5.38, 5.88 mV
Placed cells, cell area                   64,521, 1,054,970 um2     60,954, 1,021,179 um2
Utilization                               51.8%                     51.1%
Wire length                               4.57 m                    4.51 m
Hold cells, all (SRAM inputs)             2,327 (798), S9           765 (515)
Hold cell area                            21,230 um2, S9            9,268 um2
``clk_fab`` skew, slow / typ / fast       71 / 49 / 40 ps, S9       66 / 42 / 26 ps
Stream power, pixels flowing (own)        48.7 mW                   46.8 mW
Whole DRC deck, density markers           103 (D2)                  104 (D3)
``rtl`` check, points left to random      274                       277
========================================  ========================  ========================

The sign-off rows are sign-off's figures, and the hold cells and the ``clk_fab`` skew those of ``make hold-report``
and ``make clock-report``. S9 and S10 built the same layout. The worst setup slack sits 31 ps above the 0.25 ns that
release 1.3 keeps, because on this layout sign-off read the worst endpoint 0.16 ns below the routed repair's last
nominal figure (0.439 ns), against 0.08 ns on S10's layout.

Release 1.2
-----------

Release 1.2 is commit ``139d7cb``. It is tagged ``v1.2``. The
sign-off was recorded in commit ``c80d0b2``, and the commits after it up to ``139d7cb`` change the README and the
tool notes only. The layout and the sign-off inputs are those of commit ``b078896``, and the manifest is
``runs/ccm-1.2-manifest.txt``.

- Run S9, ``make signoff FLOW_THREADS=8`` in a clean checkout of ``1e876ec`` (layout files of ``1c810ed``), built
  trial layout X6 exactly and failed only the comparison with the figures recorded on release 1.1 (setup +0.449 ns
  against +0.2965 ns recorded, wire length 2.5% longer, 3,434 excepted endpoints against 3,430). The record was
  renewed on S9's files at ``b078896``. The own checks ran afterwards on S9's build, where the hold cell report
  failed on a delay cell whose net also carries an antenna diode. The report now passes over diodes (commit
  ``76cc51b``).
- Run S10, ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release`` in a clean checkout of ``b078896``, built S9's
  layout again and gave SIGNOFF PASS with 30 checks.
- Run D1 ran the kit's whole DRC deck on S7's layout and was stopped. Run D2 ran it on S10's GDS and gave 103
  markers, all of them minimum-density rules of the unfilled block.
- ``make final FLOW_THREADS=4`` in a clean checkout of ``b078896`` later gave S10's DEF and GDS, in 4 minutes
  35 seconds.

===================  ================================================================  ===================
File                 SHA-256                                                           Built by
===================  ================================================================  ===================
Final DEF            efe4ff2e8c14de2d85c361987094b5c541d9b70eed5e9b2d891aa366e5ac2b42  X6, S9, S10, rebuild
Final GDS            de0e47417c52e7238be51b82666ec8f93c478289854b2fbaef0fa292e0fde00a  S10, rebuild
Synthesized netlist  41f17c87e5a24615019dbd4309630b3cc04d1703c46419d099cc322e91b96321  S10
===================  ================================================================  ===================

Release 1.2 placed the crossing bus at its edges:

- Stage 1 of the crossing stands in a region at the ``cross_in`` pins on the west core edge, and stage 2 in one at
  the ``cross_out`` pins on the east edge, each 90 um deep and 20 um off its edge. The side blockages of the
  stacks leave a 120 um strip open along each edge for them.
- The fabric tree's leaf drivers become ``sg13g2_buf_2`` after the tree is built, and ``make clock-report`` holds
  ``clk_fab`` to 0.15 ns of skew at every corner.
- The sign-off configuration chooses its DRC deck set by a variable, so that ``-D decks=full`` runs the kit's whole
  deck on the release layout.
- New reports give the scan chain ends (``make chain-ends``) and the crossing bus against its edges and pins
  (``make crossing-report``).

The RTL, the constraints, the outline and the power grid did not change. The trial runs X1 to X6, H1 and H2 are in
run record *Crossing stages at the edges*.

========================================  ========================  ========================
Figure                                    1.1 (S7)                  1.2 (S10)
========================================  ========================  ========================
Worst setup, worst hold                   +0.297, +0.140 ns         +0.449, +0.121 ns
Clock skew over the registers             239 ps                    225 ps
Port skew, clock slew                     67 ps, 67 ps              60 ps, 89 ps
Power, virus load window                  67.3 mW                   68.0 mW (67.9987)
Clock tree power, virus load              10.98 mW                  11.28 mW
IR drop, VDD and VSS                      5.76, 6.00 mV             5.48, 6.10 mV
Placed cells, cell area                   63,900, 1,045,232 um2     64,521, 1,054,970 um2
Utilization                               51.6%                     51.8%
Wire length                               4.46 m                    4.57 m
Hold cells, all (SRAM inputs)             1,769 (448)               2,327 (798), S9
Longest wire, ``cross_in`` to stage 1     2,016 um                  224.34 um, S9
Longest wire, stage 2 to ``cross_out``    808 um                    141.48 um, S9
Stream power, pixels flowing (own)        47.9 mW                   48.7 mW
Virus load window (own)                   56.1 mW                   -
``rtl`` check, points left to random      274                       274
========================================  ========================  ========================

The records hold no own power figure for the virus load window on 1.2's layout, since it was not measured there.
The 1.1 hold cells were counted on R17, the layout that S7 rebuilt. The release run S8 of 1.1 had left 433 points to
random cycles where S7 left 274.

The clock tree power of 11.28 mW stood above the 11.12 mW bound of the release, and the ``clk_pix`` insertion and the
hold cells on the SRAM inputs were also worse than in 1.1 (run record *Crossing stages at the edges*, section Not
met, and worse than 1.1). Release 1.3 took the clock tree power, the insertion delay and most of these hold cells
back.

Release 1.1
-----------

Release 1.1 is commit ``a0e3f7c``. It is tagged ``v1.1``. The
layout and the sign-off inputs are those of commit ``bfc4eea``, where the sign-off record was renewed on the files of
trial run R17. The manifest is ``runs/ccm-1.1-manifest.txt``, written from S8's report.

- Run S5, ``make signoff FLOW_THREADS=8`` in a clean checkout of ``6ce72ea`` (trial layout R15), was stopped during
  the sign-off command once its views showed 186.4 fF on the ``clk_fab`` pin.
- Run S6, the same on ``4b333a2`` (trial layout R16), passed 29 checks and failed the record, which still held
  release 1.0's figures.
- Run S7, the same on ``bfc4eea``, 55 minutes, built R17 exactly and gave SIGNOFF PASS with 30 checks. The own
  checks passed, with 1,769 hold cells classed and the final netlist's equivalence with the RTL in 121 s.
- Run S8, ``signoff run signoff/ccm.toml --release -j 8`` on S7's files, 47 minutes, gave SIGNOFF PASS with 30
  checks and S7's figures.
- ``make final FLOW_THREADS=8`` in a clean checkout of ``a0e3f7c`` later gave S7's DEF and GDS, in 8 minutes.

===================  ================================================================  ===================
File                 SHA-256                                                           Built by
===================  ================================================================  ===================
Final DEF            13998edfeb5134f75c3b499db67efccbd202acabd2bc56ea6bdfefd3a4332985  R17, S7, rebuild
Final GDS            8b20cafdbc61c6037455cfa16a9f1bc7db1fff7d60efd4e32a60fc09fba8539c  R17, S7, rebuild
Synthesized netlist  41f17c87e5a24615019dbd4309630b3cc04d1703c46419d099cc322e91b96321  S7
===================  ================================================================  ===================

Release 1.1 changed the clock tree stage and added views and reports:

- From the tree on, the estimates follow the extraction rules, so that the balance holds once routed.
- After the tree each scan chain is ordered along the tree from its ``scan_in`` pin, nearest branch first, so that
  consecutive flops share a leaf or sibling leaves.
- Sink clusters are driven by ``sg13g2_buf_2`` or ``_4``, both trees are built in one call, and the trees use no
  ``sg13g2_buf_16``.
- Design repair splits long nets again before hold repair.
- The hand-off gains shift-mode Liberty models at the slow and fast corners.
- ``make signoff`` also writes the clock arrival tables and the hold cell report and proves the final netlist
  (``make equiv-final``).

The RTL, the constraints, the floorplan and the power grid did not change. The trial runs R7 to R18 and the partial
sign-offs P1 to P7 are in run record *Clock tree and scan hold recovery*.

========================================  ========================  ========================
Figure                                    1.0 (S3)                  1.1 (S7)
========================================  ========================  ========================
Worst setup, worst hold                   +0.278, +0.124 ns         +0.297, +0.140 ns
Clock skew over the registers             301 ps                    239 ps
Port skew, clock slew                     72 ps, 72 ps              67 ps, 67 ps
Power, virus load window                  68.0 mW                   67.3 mW
Clock tree power, virus load              11.12 mW                  10.98 mW
IR drop, worst rail                       6.2 mV, 0.51% (VSS)       6.0 mV, 0.50% (VSS)
Placed cells, cell area                   67,802, 1,081,210 um2     63,900, 1,045,232 um2
Synthesized cells                         48,362                    48,362
Utilization                               52.4%                     51.6%
Wire length                               4.71 m                    4.46 m
``clk_pix`` arrival, slow (own)           1.357 to 1.900 ns         1.627 to 1.997 ns
``clk_pix`` skew, slow (own)              543 ps                    370 ps
Hold cells, all (scan path)               2,816 (1,268)             1,769 (65)
Hold cell area                            24,008 um2                14,452 um2
Stream power, pixels flowing (own)        48.8 mW                   47.9 mW
Virus load window (own)                   56.9 mW                   56.1 mW
========================================  ========================  ========================

The hold cells were counted on R6 and R17, the layouts that S3 and S7 built. The scan class fell to 5% of 1.0's,
because consecutive flops of a chain share a leaf.

Release 1.0
-----------

Release 1.0 is commit ``74ad699``. It is tagged ``v1.0``. Its
layout is run R6 on the locked outline, and the layout and the sign-off inputs are those of commit ``0eb5fec``, where
the sign-off record was renewed on that layout. The manifest is ``runs/ccm-1.0-manifest.txt``, written from S4's
report.

- Run S3, ``make signoff FLOW_THREADS=8`` in a clean checkout of ``0eb5fec``, 40 minutes, built R6 exactly and gave
  SIGNOFF PASS with 30 checks. The own checks passed.
- Run S4, ``signoff run signoff/ccm.toml --release -j 8`` on S3's files, 45 minutes, gave SIGNOFF PASS with 30 checks
  and S3's figures.
- ``make final FLOW_THREADS=3`` in a clean checkout of ``74ad699`` later gave S3's DEF and GDS.

===================  ================================================================  ===================
File                 SHA-256                                                           Built by
===================  ================================================================  ===================
Final DEF            b2aa6b8211d3bfcd777f2e6de084dc7fc135620483d4f649ceff2e3a083a6c89  R6, S3, rebuild
Final GDS            51189ee4a000dfab941618b13bc6e54694724c9b1f10844268f31c8d82e5b426  R6, S3, rebuild
Synthesized netlist  41f17c87e5a24615019dbd4309630b3cc04d1703c46419d099cc322e91b96321  R6, S3
===================  ================================================================  ===================

Release 1.0 is the first release. Against the last sign-off before it (run S2 on layout R4, on the planning core) it
changed:

- RTL. The RTL was frozen at commit ``81176ad``, with one later change for a timing class found in sign-off. The SRAM
  wrappers capture read data in a clock-gated bank (commit ``a55424d``), because the read enable of the capture flops
  had set the worst setup paths in S2.
- Floorplan. The outline is locked at a die of 2,609.76 x 1,750.14 um with a core of 2,589.60 x 1,727.46 um.
- Power grid. The taps stand on the die's quarter lines, and sign-off's supply sources follow them.
- Flow. The estimates on the global routes follow the extraction rules (run R6), and an ECO stage runs ahead of the
  final database (``make eco``).
- Sign-off takes power over the virus run's load window (244,406 to 336,664 ns).
- Hand-off views. ``make handoff`` writes the GDS, the abstract LEF, the Liberty and SPEF of each corner, the netlist,
  the SDC of each mode and the IR map into one folder with a manifest.

The runs that led to the locked outline are in run record *Closure on the locked outline*, and the clock tree of
1.0 is traced in run record *Clock skew and scan hold on release 1.0*.

========================================  ========================  ========================
Figure                                    S2 (R4, planning core)    1.0 (S3)
========================================  ========================  ========================
Worst setup, worst hold                   +0.088, +0.142 ns         +0.278, +0.124 ns
Clock skew over the registers             232 ps                    301 ps
Port skew, clock slew                     64 ps, 69 ps              72 ps, 72 ps
Power, virus workload                     56.9 mW (whole run)       68.0 mW (load window)
IR drop, worst rail                       4.4 mV, 0.37%             6.2 mV, 0.51% (VSS)
Placed cells, cell area                   64,894, 1.061 mm2         67,802, 1.081 mm2
Synthesized cells                         50,472                    48,362
Die, utilization                          4.10 mm2, 58.0%           4.567 mm2, 52.4%
Wire length                               4.77 m                    4.71 m
Coverage, lines and branches              96.6%, 93.2%              96.6%, 93.2%
Mutants, all and control                  30 of 30, 17 of 20        30 of 30, 17 of 20
========================================  ========================  ========================

The two power figures are not comparable, since S2 took the whole virus run and S3 its load window. The kit's extra
DRC rules and the density check were not run at this release, because the sign-off command leaves them out at a
release of over 10,000 cells.
