Crossing stages at the edges (X1 to X6)
=======================================

Release 1.2 puts the two ``clk_fab`` banks of the crossing bus where the architecture puts them (sections Crossing
and Floorplan): stage 1 next to the ``cross_in`` pins on the west edge, stage 2 next to the ``cross_out`` pins on the
east edge. In 1.0 and 1.1 the placer left both banks near the east pins (x = 1,724 to 1,988 um), because nothing in
the flow said where they belong and the 136 long wires cost the same on either side of stage 1. Each ``cross_in``
bit then ran 1.6 to 1.8 mm inside the block before its first flop. ``make crossing-report`` on the 1.1 layout (S7):

.. code-block:: text

   stage 1: 136 flops, farthest 1935.84 um from the west core edge (u_crossing.stage1[131]$_DFF_PP0_), limit 150 um, no region
   stage 2: 136 flops, farthest 766.08 um from the east core edge (u_crossing.stage2[106]$_DFF_PP0_), limit 150 um, no region
   cross_in to stage 1 D      136   2015.99  131  1882.11  2015.99  131   up to 7      300
   stage 2 Q to cross_out     136    808.45  106   702.34   832.62  106   up to 3      300
   crossing: FAIL, 544 faults (136 stage 1 placement, 136 stage 2 placement, 136 input wire, 136 output wire)

The targets were every stage-1 flop within 150 um of the west core edge and every stage-2 flop within 150 um of the
east one, at most 300 um of routed wire from each pin to its flop, at most 150 ps of ``clk_fab`` skew at every corner,
and no margin given away against 1.1. Runs X1 to X6 are ``make final`` in build folders of their own, each from a copy
of the flow with the change in its row, six or eight threads. Their sign-off figures come from the sign-off command
run on the slack, clocks, electrical and power groups (IR too for X1 and X2), each in an output folder of its own.
Wire figures are those of ``make crossing-report``, which measures along the route from the driving pin to the next
pin on the path, except for X1, which was read with the first version of the script on whole nets.

Regions before global placement (X1, X2)
-----------------------------------------

X1 gives each bank a region at its core edge, centred on its pins and sized for the bank at half density (90 um deep,
193 um high), before global placement. The side blockages between each stack and its GRID macros left a 120 um strip
along the edge open for it. Both banks went where they belong (every flop within 90 um of its edge), but 12 pin-to-flop
paths ran 300 to 332 um: the legalizer keeps every cell that is not a member out of a region, and the region took up
the pins' whole neighbourhood, so the port buffers and most hold cells on the inputs were pushed to its north and
south ends. Bit 78's port buffer stood at y = 710.6 um, its pin at y = 624 um. X2 moves the region 20 um off the
edge, where the port buffers now sit beside their pins:

.. code-block:: text

   cross_in to stage 1 D      136    294.84   38   135.21   294.84   38   up to 3      300
   stage 2 Q to cross_out     136    132.95  125    78.41   425.87  105   up to 2      300
   crossing: PASS

Sign-off figures of X2: setup +0.264 ns, hold +0.114 ns, 67.95 mW at virus load, 11.37 mW in the clock trees
against 10.98 mW in 1.1, 6.15 mV of IR drop, 52 ps of port register spread. The fabric tree drew 0.68 mW against
0.56 mW in 1.1, since it now runs from the west pin to the core centre and from there 1.3 mm west and 1.2 mm east.
Most of the rest came from the ``clk_pix`` tree, which the builder made one level deeper (path depth 8 to 10 against
5 to 9, latency 1.87 .. 2.19 ns against 1.64 .. 1.97 ns at the tree stage) with 70 single-fanout buffers at levels 3
to 7 where 1.1 had 7. They balance ungated branches against the gated ones below the same driver.

Tree variants (X3 to X5)
------------------------

- X3 drives every sink cluster with ``sg13g2_buf_2``. The trees drew 9.59 mW, but the flops drew 1.0 mW more on the
  slower clock edges (158 ps at a register), so the total fell only to 67.71 mW, and ``clk_pix`` skew rose to
  498 ps at the slow corner and hold fell to +0.085 ns. Rejected.
- A probe on X1's tree stage swapped each ``clk_pix`` cluster driver for ``sg13g2_buf_2`` where that delayed its
  sinks by at most 15 ps, and by at most 30 ps: 48 of 1,165 qualified either way, about 0.1 mW. Not pursued.
- X4 leaves global placement as in 1.1 (the same HPWL, 4,425,125 um) and moves each bank into its region afterwards,
  and drives the 33 leaves of the fabric tree with ``sg13g2_buf_2`` once the tree is built. The fabric tree fell to
  0.58 mW, but the ``clk_pix`` tree was deeper still (latency 2.05 .. 2.38 ns at the tree stage), skew 393 ps at the
  slow corner, 11.29 mW in the trees, and 36 output paths of 300 to 346 um. Rejected for the wire.
- X5 is X4 with the tree built without looking at the data paths. ``clk_pix`` skew fell to 250 / 172 / 128 ps at
  slow, typical and fast, but insertion rose to 2.48 ns and the hold cells to 3,042 (840 on ``u_frontend.written`` to
  ``cfg``, against 486 in 1.1); the trees drew 11.19 mW and the output wire failed as in X4. Rejected.

Tree-stage tests on the databases before the tree showed the ``clk_pix`` tree moving with things that are not its
own sinks. S7's database gave 1.1's tree again (1.644 .. 1.969 ns). With the ``clk_fab`` sinks disconnected in the
same call, S7's ``clk_pix`` tree came out at 1.963 .. 2.298 ns and X1's at 1.818 .. 2.092 ns. Without the crossing
regions X4's tree was unchanged, and so was it with ``-no_tree_balance``. None of these is a setting that can be
justified for the design, so the variance of the tree builder is taken as it comes.

The chosen variant (X6)
-----------------------

X6 is X2 with the fabric tree's leaf drivers changed to ``sg13g2_buf_2`` after the tree (37 of them). It is the
layout of commit ``1c810ed`` and rebuilt identically in sign-off run S9 (same routed DEF).

.. code-block:: text

   cross_in to stage 1 D      136    224.34   32   127.94   224.34   32   up to 2      300
   stage 2 Q to cross_out     136    141.48  125    78.18   425.03  105   up to 2      300
   stage 1 Q to stage 2 D      68   2556.11   19  2506.65  2601.72  113   up to 8     none
   crossing: PASS

========================================  ===============  ===============  ===============  ===============
Figure                                    1.1 (S7)         X2               X4               X6
========================================  ===============  ===============  ===============  ===============
stage 1 / stage 2, farthest from edge     1,936 / 766 um   110 / 110 um     110 / 108 um     110 / 110 um
pin to flop, worst in / out               2,016 / 808 um   295 / 133 um     230 / 346 um     224 / 141 um
clk_pix skew, slow / typ / fast (own)     370 / 256 / 186  368 / 262 / 206  393 / 253 / 183  see S9
clk_pix insertion, slow (own)             1.997 ns         2.277 ns         2.462 ns         see S9
clk_fab skew, slow / typ / fast (own)     14 / 16 / 17 ps  44 / 40 / 42     107 / 70 / 52    see S9
setup / hold, flow (routed)               +0.26 / +0.14    +0.29 / +0.11    +0.28 / +0.13    +0.36 / +0.12
power / clock trees at virus (sign-off)   67.25 / 10.98    67.95 / 11.37    67.88 / 11.29    68.00 / 11.28
hold cells, all / SRAM inputs             1,769 / 448      2,429 / 900      2,069 / 442      see S9
cells without fill, cell area (um2)       63,900           64,510           64,054           64,521
                                          1,045,232        1,053,383        1,049,512        1,054,970
========================================  ===============  ===============  ===============  ===============

Not met, and worse than 1.1
---------------------------

- Clock tree power at virus load: 11.28 mW against the 11.12 mW of 1.0 and 10.98 mW of 1.1. About 0.03 mW of it is
  the fabric trunk that now spans the die; the rest is the ``clk_pix`` tree, whose depth and balancing buffers moved
  with the placement between 10.98 and 11.37 mW in these runs, as between 10.98 and 11.80 mW in the runs of 1.1.
- Power at virus load: 68.00 mW, at the 68.0 mW bound. Logic and long-net repeaters drew 0.6 mW more on a placement
  with 2% more wire; the crossing path itself (its repeaters, hold cells and port buffers) drew 0.3 mW less than 1.1's.
- ``clk_pix`` insertion 0.28 ns longer, and hold cells on SRAM data inputs doubled, since the SRAM clock pins now arrive
  0.37 ns before the last flop.

Not checked here: the X runs left out DRC, LVS, antennas (routed clean in the flow), the functional checks and, but
for X1 and X2, IR; run S9 has them.

Gated groups under a common branch (H1, H2)
-------------------------------------------

Two transfers carried most of 1.1's functional hold cells: ``u_frontend.written`` to ``u_frontend.cfg`` (486 cells,
behind ``u_config_gate`` and ``u_force_gate``) and ``u_apply.u_coef.slope_even`` and ``slope_odd`` to ``step`` (218,
behind ``u_slope_even_gate``, ``u_slope_odd_gate`` and ``u_step_gate``). On 1.1's placement (S7's stages up to the
tree, then ``make final``), H1 placed each pair's gates side by side and fixed before the tree, and H2 also drove each
pair's gates from one shared ``sg13g2_buf_4``. The baseline of the same copy rebuilt 1.1's reports exactly.

===========================================  ================  ================  ================
Figure                                       1.1 (baseline)    H1                H2
===========================================  ================  ================  ================
Hold cells, all                              1,769             1,566             1,411
Scan / functional / SRAM                     65 / 1,195 / 448  51 / 968 / 480    54 / 830 / 437
``written`` to ``cfg`` (levels up)           486 (7)           333 (6)           52 (6)
``slope_even`` / ``slope_odd`` to ``step``   117 / 101         97 / 160          90 / 58
clk_pix skew, slow / typ / fast              370 / 256 / 186   433 / 299 / 217   413 / 268 / 190
Insertion, slow                              1.997 ns          2.055 ns          2.058 ns
Setup / hold, flow                           +0.264 / +0.140   +0.323 / +0.138   +0.378 / +0.119
Clock tree power, virus (own)                11.10 mW          11.43 mW          11.27 mW
===========================================  ================  ================  ================

About 0.45 ns of the uncommon clock path of ``written`` to ``cfg`` lies below the gates (the gate and four or five
tree levels), so no common branch above them can share it. Left free, the builder moved the gates apart again; fixed,
it still hung them one level apart. The shared driver raised the common-path credit from 14 to 34 ps and removed
most of that transfer's cells, but two other pairs of statistics gates then parted a level higher and gained about 200
cells, and skew, insertion and clock power were worse than 1.1's. Neither variant was carried into 1.2. On 1.2's own
tree (S9) the data inputs of ``cfg`` carry 14 hold cells (554 counted the same way on S7) and those of ``step`` 237
(218), without any change to the tree stage for them. The routed repair pads every endpoint below its 0.1 ns hold
margin: all 348 ``written`` to ``cfg`` endpoints met at least 0.101 ns before it on 1.1's tree, and the repair gave a
cell to every one below about 0.165 ns. That margin was left as it is.
