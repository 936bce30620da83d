Full sign-off of the routed block (S1 to S16)
=============================================

S1 and S2 are ``signoff run signoff/ccm.toml -j 8`` on ``build/flow/final`` (DEF and GDS), with the kit's extra DRC
rules left to the release run (``[decks] extra_rules = false``) and three times the usual tool time-outs. S2 also
recorded its figures (``--record``) to ``runs/signoff.csv``.

S1: run R3
----------

S1 took 41 minutes. Every check that had a row in ``signoff/pending`` from before the layout now passed, so those
rows failed as stale and were removed. The misses of the layout itself:

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 80 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tlast
   OPEN  electrical   11 of 16 items passed, 317 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _057688_/B1 2.567 ns (at most 2.507), _049239_/Y 2.552 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _049297_/Y 312.9 fF (at most 300)
         fail port_buffers: 5 ports meet logic with no buffer or pad between: rst_pix_n, s_axis_tdata[27], s_axis_tdata[28], s_axis_tdata[31], s_axis_tvalid
   OPEN  record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for ccm: run once with --record, and commit it

- ``s_axis_tlast`` is unread by design: the interface specification (section Ports) ignores it on pixel beats, and a
  configuration packet's beats stand alone. It is listed under ``[[allow]]`` with that reason.
- The slew and load misses were long statistics nets on single-strength cells (313 fF on an ``sg13g2_inv_1``), met
  by the flow's repair on its own extraction but not with the 12% of extra capacitance of sign-off's slow corner.
  The flow now keeps 15% of each slew and load limit in hand in every design repair.
- The five ports had lost their placement buffers to later repairs. The clock tree stage now buffers every port
  that switches and keeps those buffers.

Figures of S1: setup +0.322 ns and hold +0.141 ns (worst over modes and corners), 55.8 mW on the ``virus``
workload, IR drop 4.2 mV (0.35%), clock skew 211 ps over the registers, no DRC marker, LVS clean.

S2: run R4
----------

S2 took 41 minutes and ended in ``SIGNOFF PASS ccm: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``. Every check of every group passed, with DRC and LVS on the merged GDS:

.. code-block:: text

   PASS  electrical   16 of 16 items passed, 329 s
   PASS  slack        33 of 33 items passed, 336 s
   PASS  clocks       13 of 13 items passed, 560 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  routing      6 of 6 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  lvs          11 of 11 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 2343 s

======================  ===========  ==========  ===========
Mode, corner            Setup (ns)   Hold (ns)   clk_pix mean arrival (ns)
======================  ===========  ==========  ===========
func, slow              +0.088       +0.373      1.798
func, typical           +2.209       +0.245      1.130
func, fast              +2.810       +0.142      0.749
shift, slow             +16.133      +0.373      1.798
shift, fast             +18.501      +0.142      0.749
======================  ===========  ==========  ===========

======================================  =====================  =====================
Figure                                  S1 (R3)                S2 (R4)
======================================  =====================  =====================
Worst setup, worst hold                 +0.322, +0.141 ns      +0.088, +0.142 ns
Clock skew over the registers           211 ps                 232 ps
Port skew, clock slew at typical        64 ps, 95 ps           64 ps, 69 ps
Power, virus workload                   55.8 mW                56.9 mW (12.3 clock)
IR drop, worst rail                     4.2 mV, 0.35%          4.4 mV, 0.37%
DRC markers, router markers             0, 0                   0, 0
Placed cells, cell area                 66,605, 1.072 mm2      64,894, 1.061 mm2
Utilization                             58.3%                  58.0%
Wire length, vias                       4.92 m, 519,936        4.77 m, 510,717
======================================  =====================  =====================

Not run: the kit's extra DRC rules (left to the release run, as sign-off does for blocks over 10,000 cells), a
``--release`` run, and the project's own checks outside sign-off (``make scan-shift``, ``make xcheck``, ``make
clock-report``). ``runs/signoff.csv`` holds the 17 figures that S2 recorded; a run after a change that moves them
needs ``--record`` again.

S3: run R6 on the locked outline, from a clean checkout
-------------------------------------------------------

S3 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit ``0eb5fec`` with an empty build folder: synthesis,
the layout through the ECO stage to GDS, the hand-off views, the sign-off command, the project's own checks and the
hand-off. It took 40 minutes. The layout it built is R6 exactly: its DEF, GDS and synthesized netlist have the same
SHA-256 as those of ``build/flow`` (DEF ``b2aa6b82...``, GDS ``51189ee4...``). The sign-off record had been renewed on
that layout before (``--record`` on the groups that give its figures, commit ``0eb5fec``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  lvs          11 of 11 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  rtl          7 of 7 items passed, 2140 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that followed passed: the routed floorplan check (13 of 13, utilization 52.4%, ten sources on
their straps), scan shift through all nine chains (8,400 flops), the four-state reset check on the RTL and the
synthesized netlist, the clock report at the slow, typical and fast corners, and the hand-off with its manifest,
whose verdict applies to the files handed over.

======================  ===========  ==========  ===========================
Mode, corner            Setup (ns)   Hold (ns)   clk_pix mean arrival (ns)
======================  ===========  ==========  ===========================
func, slow              +0.278       +0.336      1.682
func, typical           +1.843       +0.213      1.044
func, fast              +2.612       +0.124      0.674
shift, slow             +15.569      +0.336      1.682
shift, fast             +18.328      +0.124      0.674
======================  ===========  ==========  ===========================

======================================  =====================  =====================
Figure                                  S2 (R4)                S3 (R6)
======================================  =====================  =====================
Worst setup, worst hold                 +0.088, +0.142 ns      +0.278, +0.124 ns
Clock skew over the registers           232 ps                 301 ps
Port skew, clock slew                   64 ps, 69 ps           72 ps, 72 ps
Power, virus workload                   56.9 mW (whole run)    68.0 mW (load window)
IR drop, worst rail                     4.4 mV, 0.37%          6.2 mV, 0.51% (VSS)
DRC markers, router markers             0, 0                   0, 0
Placed cells, cell area                 64,894, 1.061 mm2      67,802, 1.081 mm2
Synthesized cells                       50,472                 48,362
Die, utilization                        4.10 mm2, 58.0%        4.567 mm2, 52.4%
Wire length                             4.77 m                 4.71 m
Coverage, lines and branches            96.6%, 93.2%           96.6%, 93.2%
Mutants, all and control                30 of 30, 17 of 20     30 of 30, 17 of 20
======================================  =====================  =====================

The own clock report, over every flop and SRAM clock pin on extracted wires, gave ``clk_pix`` 1.357 to 1.900 ns
(543 ps of skew) at the slow corner, 0.852 to 1.245 ns at the typical one and 0.555 to 0.858 ns at the fast one,
against 0.6 ns of skew and 3.0 ns of insertion. The IR map and its hot spots are in ``ir_hotspots.rst``.

Not run in S3: the kit's extra DRC rules (``[decks] extra_rules = false``) and the density check, which sign-off
leaves out at this size.

S4: the release run on S3's layout
----------------------------------

S4 is ``signoff run signoff/ccm.toml --release -j 8`` in the same clone, on the files that S3 judged. A release
allows nothing open and compares the figures with the record. It took 45 minutes and passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1789 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of S3. The manifest of release 1.0 (``runs/ccm-1.0-manifest.txt``) was written by ``make
handoff SIGNOFF_REPORT=build/signoff-release/report.json`` in that clone, and it shows that the DEF, GDS and
synthesized netlist that S4 judged are the ones handed over. Not run at the release: the kit's extra DRC rules and
the density check, which the sign-off command leaves out at a release of over 10,000 cells.

S5 and S6: trial layouts of release 1.1
---------------------------------------

S5 was ``make signoff FLOW_THREADS=8`` in a fresh clone of commit ``6ce72ea`` (trial layout R15). It was stopped
during the sign-off command, once the views it had written showed 186.4 fF on the ``clk_fab`` pin (Clock tree and
scan hold recovery, section R16, R17).

S6 was the same in a fresh clone of commit ``4b333a2`` (trial layout R16). The command passed 29 checks and failed one,
and the project's checks after it did not run:

.. code-block:: text

   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 1.0453e+06, recorded as 1.0812e+06 (within 2.16e+04)
           fail excepted_endpoints: 3430, recorded as 3434 (within 0.02)
           fail wire_length_um: 4.4645e+06, recorded as 4.7079e+06 (within 9.42e+04)
   SIGNOFF FAIL ccm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record still held release 1.0's figures. R16 then gave way to R17 for its clock tree power, and the record was
renewed on R17's files before S7 (``signoff run --record --only
bench,size,placement,slack,exceptions,constrained,power,routing``, commit ``bfc4eea``).

S7: release 1.1 from a clean checkout
-------------------------------------

S7 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit ``bfc4eea`` with an empty build folder. It took
55 minutes, beside other runs on the machine. The layout it built is trial run R17 exactly: its DEF and GDS have the
same SHA-256 as R17's (DEF ``13998edf...``, GDS ``8b20cafd...``), and the record it compares with was written on
R17's files.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1500 s
   PASS  lvs          11 of 11 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  rtl          7 of 7 items passed, 2829 s
           note: not a full proof: 274 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[2], ...)
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks and figures that followed passed: the routed floorplan check (13 of 13, utilization 51.6%, ten
sources on their straps, nine chains), scan shift through all nine chains (8,400 flops), the four-state reset check
on the RTL and the synthesized netlist, the clock report at the slow, typical and fast corners, the clock tables by
sink and level, the hold cell report (1,769 cells classed), the equivalence of the final netlist with the RTL
(``make equiv-final``, 121 s) and the hand-off, whose manifest shows that S7 judged the files handed over.

======================  ===========  ==========  ===========================
Mode, corner            Setup (ns)   Hold (ns)   clk_pix mean arrival (ns)
======================  ===========  ==========  ===========================
func, slow              +0.297       +0.360      1.904
func, typical           +2.064       +0.237      1.170
func, fast              +2.742       +0.140      0.748
shift, slow             +15.369      +0.360      1.904
shift, fast             +18.178      +0.140      0.748
======================  ===========  ==========  ===========================

======================================  =====================  =====================
Figure                                  S3 (R6, release 1.0)   S7 (R17, release 1.1)
======================================  =====================  =====================
Worst setup, worst hold                 +0.278, +0.124 ns      +0.297, +0.140 ns
Clock skew over the registers           301 ps                 239 ps
Port skew, clock slew                   72 ps, 72 ps           67 ps, 67 ps
Power, virus workload (load window)     68.0 mW                67.3 mW
Clock tree power, virus workload        11.12 mW               10.98 mW
IR drop, worst rail                     6.2 mV, 0.51% (VSS)    6.0 mV, 0.50% (VSS)
DRC markers, router markers             0, 0                   0, 0
Placed cells, cell area                 67,802, 1.081 mm2      63,900, 1.045 mm2
Synthesized cells                       48,362                 48,362
Die, utilization                        4.567 mm2, 52.4%       4.567 mm2, 51.6%
Wire length                             4.71 m                 4.46 m
Coverage, lines and branches            96.6%, 93.2%           96.6%, 93.2%
Mutants, all and control                30 of 30, 17 of 20     30 of 30, 17 of 20
======================================  =====================  =====================

The own clock report gave ``clk_pix`` 1.627 to 1.997 ns (370 ps of skew) at the slow corner, 0.980 to 1.235 ns at the
typical one and 0.611 to 0.797 ns at the fast one. The IR map and its hot spots are in IR hot spots at virus load,
section S7. Not run in S7: the kit's extra DRC rules and the density check, which sign-off leaves out at this size.

S8: the release run on S7's layout
----------------------------------

S8 is ``signoff run signoff/ccm.toml --release -j 8`` in S7's clone, on the files that S7 judged. It took 47
minutes and passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1918 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2821 s
           note: not a full proof: 433 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[0], ...)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of S7. Its ``rtl`` check left 433 compare points to random cycles where S7's left 274: the
same 274 and 159 bits of the statistics unit's partial products (``u_stats.g_product[*].u_product.partial_0`` to
``_2``), which S7's proof had decided (verification plan, section Netlist against the RTL). The manifest of release
1.1 (``runs/ccm-1.1-manifest.txt``) was written by ``make handoff SIGNOFF_REPORT=build/signoff-release/report.json``
in that clone, and it shows that the DEF, GDS and synthesized netlist that S8 judged are the ones handed over. Not run
at the release: the kit's extra DRC rules and the density check, which the sign-off command leaves out at a release
of over 10,000 cells.

Release 1.0 still rebuilds: ``make final FLOW_THREADS=3`` in a clean checkout of commit ``74ad699`` (tag ``v1.0``)
gave the DEF and GDS of S3 (SHA-256 ``b2aa6b82...`` and ``51189ee4...``).

S9: release 1.2 from a clean checkout, against the old record
-------------------------------------------------------------

S9 is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit ``1e876ec`` (layout files of ``1c810ed``) with an
empty build folder. It built trial layout X6 exactly (routed DEF ``efe4ff2e...``, as X6's) and failed only the
comparison with the figures recorded on release 1.1:

.. code-block:: text

   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 3434, recorded as 3430 (within 0.02)
           fail setup_slack_ns: 0.44921, recorded as 0.2965 (within 0.15)
           fail wire_length_um: 4.566e+06, recorded as 4.4562e+06 (within 8.91e+04)
   SIGNOFF FAIL ccm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The crossing banks at their edges moved all three: the 136 long runs now lie between the stages and the wire grew by
2.5%. The record was renewed with ``signoff run signoff/ccm.toml --record --only
bench,size,placement,slack,exceptions,constrained,power,routing`` on S9's files (commit ``b078896``). ``make
signoff`` stops at the command's verdict, so the own checks were run afterwards on S9's build. The hold cell report
failed there on a delay cell whose net also carries an antenna diode, which leads to no flop; the report now passes
over diodes (commit ``76cc51b``) and then classed 2,327 hold cells.

S10: release 1.2, release bars, from a clean checkout
-----------------------------------------------------

S10 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit ``b078896`` with an empty
build folder, so the clean-checkout run and the release run are one. It built S9's layout again (DEF ``efe4ff2e...``,
GDS ``de0e4741...``) and passed every check under the release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1614 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1696 s
   PASS  rtl          7 of 7 items passed, 2510 s
           note: not a full proof: 274 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[2], ...)
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ===========  ==========
Mode, corner            Setup (ns)   Hold (ns)
======================  ===========  ==========
func, slow              +0.449       +0.365
func, typical           +2.165       +0.206
func, fast              +2.807       +0.121
shift, slow             +15.299      +0.365
shift, fast             +18.169      +0.121
======================  ===========  ==========

======================================  =====================  =====================
Figure                                  S7 (R17, release 1.1)  S10 (X6, release 1.2)
======================================  =====================  =====================
Worst setup, worst hold                 +0.297, +0.140 ns      +0.449, +0.121 ns
Clock skew over the registers           239 ps                 225 ps
Port skew, clock slew                   67 ps, 67 ps           60 ps, 89 ps
Power, virus workload (load window)     67.3 mW                68.0 mW (67.9987)
Clock tree power, virus workload        10.98 mW               11.28 mW
IR drop, VDD and VSS                    5.76, 6.00 mV          5.48, 6.10 mV
DRC markers, router markers             0, 0                   0, 0
Placed cells, cell area                 63,900, 1.045 mm2      64,521, 1.055 mm2
Die, utilization                        4.567 mm2, 51.6%       4.567 mm2, 51.8%
Wire length                             4.46 m                 4.57 m
Coverage, lines and branches            96.6%, 93.2%           96.6%, 93.2%
Mutants, all and control                30 of 30, 17 of 20     30 of 30, 17 of 20
======================================  =====================  =====================

The worst clock slew, 89 ps, is at the crossing flops, whose leaf drivers are now ``sg13g2_buf_2``; the limit is 150
ps. Unlike S8, the release run's ``rtl`` check left only the 274 points that the normal runs leave. The kit's extra
DRC rules and density were run on the same GDS as run D2 (The kit's whole DRC deck and its density rules).

Release 1.1 still rebuilds: ``make final FLOW_THREADS=8`` in a clean checkout of commit ``a0e3f7c`` (tag ``v1.1``)
gave the DEF and GDS of S7 (SHA-256 ``13998edf...`` and ``8b20cafd...``), in 8 minutes.

S11: release 1.3, release bars, from a clean checkout
-----------------------------------------------------

Release 1.3 changed the clock tree, the hold margins, the routed setup margin, the long-net length and added power
recovery on the global routes (Power and area recovery on the 1.2 floorplan). The record was renewed first, with
``signoff run signoff/ccm.toml --record --only bench,size,placement,slack,exceptions,constrained,power,routing`` on a
build of the committed flow whose final DEF equals run Y4's (commit ``0f2111a``). S11 is ``make signoff FLOW_THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of commit ``0f2111a`` with an empty build folder, 42 minutes. It built the
same DEF and GDS as that build (SHA-256 ``585e3933...`` and ``2940d517...``) and passed every check under the release
bars, and the own checks after it passed (routed floorplan 13 of 13, scan shift through 9 chains of 8,400 flops, the
four-state reset check, the clock report at three corners, clock causes with the SRAM neighbours, 765 hold cells
classed, chain ends, crossing report, slack correlation, the final netlist's equivalence in 111 s, hand-off):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1417 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2103 s
           note: not a full proof: 277 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[0], ...)
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ===========  ==========
Mode, corner            Setup (ns)   Hold (ns)
======================  ===========  ==========
func, slow              +0.281       +0.357
func, typical           +2.242       +0.204
func, fast              +2.817       +0.101
shift, slow             +15.561      +0.357
shift, fast             +18.208      +0.101
======================  ===========  ==========

======================================  =====================  =====================
Figure                                  S10 (X6, release 1.2)  S11 (Y4, release 1.3)
======================================  =====================  =====================
Worst setup, worst hold                 +0.449, +0.121 ns      +0.281, +0.101 ns
Clock skew over the registers           225 ps                 202 ps
Port skew, clock slew                   60 ps, 89 ps           56 ps, 93 ps
Power, virus workload (load window)     68.0 mW (67.9987)      66.0 mW (65.977)
Clock tree power, virus workload        11.28 mW               9.97 mW
Sequential, combinational, macros       34.16, 21.25, 1.31 mW  34.61, 20.09, 1.31 mW
IR drop, VDD and VSS                    5.48, 6.10 mV          5.38, 5.88 mV
DRC markers, router markers             0, 0                   0, 0
Placed cells, cell area                 64,521, 1.055 mm2      60,954, 1.021 mm2
Die, utilization                        4.567 mm2, 51.8%       4.567 mm2, 51.1%
Wire length                             4.57 m                 4.51 m
Coverage, lines and branches            96.6%, 93.2%           96.6%, 93.2%
Mutants, all and control                30 of 30, 17 of 20     30 of 30, 17 of 20
======================================  =====================  =====================

The worst setup slack sits 31 ps above the 0.25 ns that release 1.3 keeps: on this layout sign-off read the worst
endpoint 0.16 ns below the routed repair's last nominal figure (0.439 ns), against 0.08 ns on S10's (Slack
correlation: the flow against sign-off). The ``rtl`` check proved the next states of 8,123 of the 8,400 registers and left
277 points to its random cycles, three more than S10's 274, among them ``u_apply.s2_clip[0]`` and ``[1]``. The kit's extra DRC rules and density were run on the same GDS as run D3.

Release 1.2 still rebuilds: ``make final FLOW_THREADS=4`` in a clean checkout of commit ``b078896`` gave the DEF and
GDS of S10 (SHA-256 ``efe4ff2e...`` and ``de0e4741...``), in 4 minutes 35 seconds.

Release 1.4: runs S12 to S14
----------------------------

From release 1.4 on, ``make signoff`` runs the sign-off command twice on the same files, with ``signoff/ccm.toml``
(133 MHz, ``build/signoff-full``) and ``signoff/ccm_150.toml`` (150 MHz, ``build/signoff-150``), then the project's
own checks and the hand-off.

- S12, clean checkout of ``0fd0945`` (layout F4), ``--release``: SIGNOFF PASS for both configurations, own checks
  passed up to the equivalence of the final netlist with the RTL, which stayed undecided after 3,600 s (116 points
  of ``u_apply`` in ``s3_reference`` and ``s4_primary``; the layout repair had rebuilt 1,266 and 341 cones). No
  hand-off was written.
- S13, clean checkout of ``73eec89`` (layout F5), ``--release``: SIGNOFF PASS for both, 30 checks each, own checks
  passed; stopped in the same direct equivalence job, whose outcome S12 had shown. The job was then split: the
  final netlist is proved against the placed netlist, which ``make equiv`` proves against the RTL (commits
  ``c46531c`` and ``f674f76``).
- S14, clean checkout of ``99597e7``, ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release``, about 42 minutes:
  SIGNOFF PASS for ``ccm`` (30 passed) and ``ccm_150`` (30 passed); own checks passed, the final netlist proved
  EQUIVALENT to the placed one; hand-off ``ccm-1.4`` written, manifest committed as ``runs/ccm-1.4-manifest.txt``.
  Final DEF and GDS SHA-256 ``04c47054...`` and ``3b6d4ecb...``, those of F5 and S13.

S14's figures (``report.json`` of each run; the own figures from the same ``make signoff``):

======================================  =====================  =====================  =====================
Figure                                  S14, ``ccm`` 133 MHz   S14, ``ccm_150``       S11 (release 1.3)
======================================  =====================  =====================  =====================
Setup, func slow / typ / fast           +0.963 / 2.399 /       +0.129 / 1.565 /       +0.281 ns
                                        2.905 ns               2.071 ns
Setup, shift slow / fast                +16.21 / 18.49 ns      +16.21 / 18.49 ns      +15.56 ns (slow)
Hold, worst (fast)                      +0.067 ns              +0.067 ns              +0.101 ns
Power, virus load window                66.49 mW               73.50 mW               65.98 mW
Sequential / combinational / macro      33.99 / 21.47 /        37.75 / 23.41 /        34.61 / 20.09 mW
                                        1.31 mW                1.47 mW
Clock trees                             9.72 mW                10.87 mW               9.97 mW
IR drop, worst                          5.81 mV, 0.48%         6.47 mV, 0.54%         5.88 mV, 0.49%
Clock skew / latency / slew             199 ps, 2.000 ns,      same                   202 ps
                                        93 ps
Cell area, placed cells, utilisation    1,042,233 um2,         same                   1,021,179 um2,
                                        62,720, 51.55%                                60,954
Wire length, vias                       4.49 m, 482,181        same                   4.51 m
Synthesized cells                       49,119                 same                   48,362
Coverage, mutants                       96.6%, 93.2%; 30, 17   same                   same
======================================  =====================  =====================  =====================

The ``rtl`` check left 275 points to its random cycles (277 in S11). The kit's whole DRC deck ran on the same GDS
as run D5 (The kit's whole DRC deck and its density rules).

Release 1.5: runs S15 and S16
-----------------------------

Release 1.5 changes the solver's refit end and keeps 1.4's flow (run record *Refit end at a start of frame*, which
gives S15's figures against S14's).

- S15, clean checkout of ``73326b7``, ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--release``: SIGNOFF PASS for
  ``ccm`` (30 passed) and ``ccm_150`` (30 passed) in about 80 minutes. The own checks stopped at the hold report and
  then at the crossing report, on chain shapes their scripts had not met, and passed on the same build from
  ``87044c1`` and ``7a3a36c``, the final netlist proved EQUIVALENT to the placed one, hand-off ``ccm-1.5``
  written. DEF and GDS SHA-256 ``8ad0f846...`` and ``8ca729d2...``.
- S16, clean checkout of ``7a3a36c``, the same command, about 85 minutes: SIGNOFF PASS for both (30 passed each),
  every own check passed, EQUIVALENT, hand-off ``ccm-1.5`` written, manifest committed as
  ``runs/ccm-1.5-manifest.txt``. The same DEF, GDS and synthesized netlist as S15, and every figure of both
  ``report.json`` files equal to S15's.

The report lines of S15, which S16 repeated:

.. code-block:: text

   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ccm_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   not a full proof: 274 of 29222 compare points rest on 20000 random cycles (u_apply.s2_clip[2], u_apply.s2_clip[3], u_apply.s2_clip[4] and 271 more)
