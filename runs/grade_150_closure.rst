The 150 MHz grade: closure
==========================

Trial F1 (``grade_150_trial.rst``) met 6.666 ns with 1.3's flow, so the changes of release 1.4 are the ones that
the grade does not force: the load at the clock pins, and the hold cells that the faster grade brought. Each run
below is ``make final`` in a build folder of its own from a copy of the flow with the change in its row, and the
partial sign-offs P8 to P11 are ``signoff run ... --only`` with the checks in their row, on those layouts.

Clock pins
----------

In 1.3 the tree builder put its root buffer near the core centre, so the ``clk_pix`` pin drove 879 um of wire
itself: 107.2 fF in the Liberty models, and 24.7 fF at ``clk_fab``. A chip integrator sizes the clock driver
from that figure, so the block must show a small load that later tree changes do not move.

- F2 put one ``sg13g2_buf_8`` at each clock pin before the tree. The tree builder then started its branches at the
  pin buffer on the north edge: after the tree setup stood at -0.19 ns (F1: -0.01 ns), and the routed tree had
  389 ps of skew at the slow corner. The routed repair left -0.165 ns, and the ECO stage -0.012 ns. Rejected.
- F3 added a second ``sg13g2_buf_8`` at the centre of the clock's sinks (the mean of their pin positions, found by
  query), driven by the pin buffer, and builds the tree from its output. The tree then branches where 1.3's did.

====================================  ===================  ===================  ===================
Routed, clk_pix at slow / typ / fast  1.3 (S11)            F1                   F3
====================================  ===================  ===================  ===================
Skew, ps                              380 / 232 / 171      310 / 220 / 175      320 / 216 / 168
Latency at slow, ns                   1.787 to 2.167       1.609 to 1.918       1.767 to 2.087
clk_fab skew, ps                      66 / 42 / 26         74 / 56 / 43         48 / 53 / 56
clk_pix pin in the models, fF         107.2                -                    10.1 / 10.4 / 10.9
clk_fab pin in the models, fF         24.7                 -                    11.4 / 11.6 / 11.9
====================================  ===================  ===================  ===================

The F1 and F3 figures are the flow's route reports (extracted wires, propagated clocks); the skew of F3 and S11 is
the same in ``make clock-report``. The two buffers add about 0.16 ns to F1's insertion, and the latency stays
below 1.3's, which the 2.3 ns target was set from.

Hold cells
----------

F3 held 1,118 hold cells against 1,000 allowed (1.3: 765); F1 had 1,052, so the period brought them, not the
clock pins. By stage, F3 inserted 475 at the tree stage (1.3: 533), 128 on the global routes (50) and 315 in the
routed repair (18). The routed repair's log named the cause: no endpoint missed hold, but 419 met it by less than
the tool's own allowance for coupling and variation, and it padded them with 315 cells (the lines are kept in
``tools/logs/routed_hold_padding_f3.txt``).

Every endpoint already met the flow's hold margins by class (0.06 ns, and 0.10 ns at the SRAM clock pins and the
first crossing stage), which the correlation table sets from the worst percent of each class at sign-off. The
router's own padding on top of them is what 1.3 did not need (31 endpoints there). F4 passes the routed repair's
hold step the option that pads only the endpoints that miss the margins (the layout tool's hook, tools/):

===================  ======  ======  =====
Hold cells           1.3     F3      F4
===================  ======  ======  =====
Scan path            19      12      10
Functional data      204     410     155
SRAM inputs          515     617     582
Output ports         11      66      44
Mixed                16      12      12
Total                765     1,118   803
===================  ======  ======  =====

F4's routed worst hold at the fast corner is +0.09 ns in the flow's report (F3: +0.11 ns), its slow setup +0.18 ns
as F3's, and its cell area after the routed repair 2,306 um2 below F3's.

Fabric tree leaves (F5)
-----------------------

Since release 1.2 the tree stage changes the fabric tree's ``sg13g2_buf_4`` leaves to ``sg13g2_buf_2`` after the
tree is built. It matched the leaves by name (``clkbuf_leaf_*_clk_fab``), and with the trees built from the root
buffers the builder names them after the root buffer's net (``clkbuf_leaf_0_clk_fab_root_buffer_out``), so F3, F4 and
the first clean run of 1.4 (S12) found none and kept 23 leaves as ``sg13g2_buf_4``. The stage printed "0 leaf drivers
changed" and went on. F5 finds the leaves as the drivers of the ``clk_fab`` flops' clock pins and stops if it finds
none; it changed 23 of the 35.

The change reaches every later step, and F5 came out with less slack than F4:

==============================================  ==========  ==========
Figure                                          F4          F5
==============================================  ==========  ==========
Setup after the tree, slow (flow)               -0.11       -0.28
Global route, setup before repair               -0.15       -0.31
Global route, setup after repair                +0.33       +0.24
Routed, slow setup (flow, scaled extraction)    +0.176      +0.142
Routed, fast hold (flow, scaled extraction)     +0.099      +0.072
Hold cells                                      803         832
Cell area without fill, um2                     1,043,875   1,042,233
clk_fab skew, slow / typical / fast, ps         48/53/56    48/55/59
==============================================  ==========  ==========

Where the swing comes from. Run B4 rebuilt F4 from a clean checkout of ``0fd0945`` (``make final
FLOW_THREADS=4``, routed setup +0.176 ns and hold +0.099 ns as in the table), and run B2 rebuilt F5 (S14's files).
Their tree stages are compared in the tree stage's log and in the global route stage's endpoint tables:

- The clock arrivals did not move. After the tree both ``clk_pix`` trees span 1.515 to 1.829 ns at the slow corner
  (skew 315 and 314 ps), and at the twelve worst endpoints before repair F5's launch is 0.02 to 0.05 ns earlier and
  its required time within 0.008 ns of F4's.
- The tree stage's setup repair took another course. It starts from the same 571 endpoints, and its first two
  steps give the same figures on both (-1.697 ns, then -0.771 ns with 184 endpoints left). Its first buffering pass
  then removed 2,092 buffers and inserted 1,582 on F4, against 2,089 and 1,579 on F5, and a second buffering pass
  that F4 kept (+0.289 ns) was rejected on F5 (+0.202 ns). The repair ended at +0.297 and +0.207 ns, and after the
  design repair and hold repair behind it the stage reported -0.11 and -0.28 ns. The log lines are kept in
  ``tools/logs/tree_repair_f4_f5.txt``.
- The loss is in the cells of one cone. Before repair on the global routes, 44 of F5's 228 endpoints below 0.40 ns
  start at ``u_apply.s3_rgb[14]`` (2 on F4), and its twelve worst are matrix-product bits (``s4_primary``) whose
  paths hold 0.17 to 0.34 ns more cell delay than F4's worst path to the same bit, which starts at ``s3_rgb[15]`` (nine
  of twelve) or ``s3_rgb[2]``.
  The wires differ by at most 10 ps. After the repair on the global routes F5 stood at +0.24 ns against +0.33 ns.

``python3 scripts/endpoint_record.py --compare F4=... F5=...`` on the two builds' ``endpoints_before_repair.tsv``
gives these rows:

.. code-block:: text

       F5       F4   launch    cells    wires  required    depth  path
   -0.315   -0.081   -0.024   +0.261   -0.002    +0.002   33/34   u_apply.s3_rgb[14] -> u_apply.s4_primary[36] *
   -0.311   -0.077   -0.024   +0.261   -0.002    +0.002   33/34   u_apply.s3_rgb[14] -> u_apply.s4_primary[37] *
   -0.273   -0.109   -0.024   +0.194   -0.005    +0.002   34/33   u_apply.s3_rgb[14] -> u_apply.s4_primary[31] *
   -0.215   +0.115   -0.024   +0.340   +0.010    -0.003   29/33   u_apply.s3_rgb[14] -> u_apply.s4_primary[52] *
   -0.159   +0.125   -0.046   +0.322   +0.006    -0.003   33/31   u_apply.s3_rgb[14] -> u_apply.s4_primary[54] *
   * the worst path to the endpoint starts elsewhere in F4, so its parts differ

So the fabric leaves did not slow the pixel paths themselves. Their change of the crossing paths' timing was
enough to set the tree stage's setup repair, which works over every violating endpoint at once, on another course
from its first buffering pass, and that course left the ``s3_rgb[14]`` cone slower. Which of the crossing paths
turned the repair is not traced, since its log gives counts only. Both layouts met the grade with the routed
repair. The spread of 0.17 ns after the tree between two nearly equal inputs is a measure of how far the flow's
slack at that stage can be trusted.

A partial sign-off of the grade on F5 (``--only slack,power``, stopped after slack) read setup +0.129 ns and hold
+0.067 ns, the hold at ``scan_in[2]`` to its first flop, a port path in the functional mode whose input has no
minimum delay. Both stay above the grade's +0.05 ns. F5 is the layout of release 1.4.

Partial sign-offs
-----------------

=====  ======  ======================  ==================================  ======  ======  ========  ========  =======
Run    Layout  Configuration           Checks, all passed                  Setup   Hold    Power     Clock     IR
=====  ======  ======================  ==================================  ======  ======  ========  ========  =======
P8     F1      ``ccm_150`` (150 MHz)   slack, clocks, electrical, power    +0.086  +0.086  73.88 mW  10.90 mW  -
P9     F3      ``ccm_150``             slack, clocks, electrical, power,   +0.183  +0.112  73.85 mW  10.93 mW  6.50 mV
                                       ir
P10    F3      ``ccm`` (133 MHz)       slack, clocks, power                +1.017  +0.112  66.83 mW  9.77 mW   -
P11    F4      ``ccm_150``             slack, electrical                   +0.184  +0.090  -         -         -
=====  ======  ======================  ==================================  ======  ======  ========  ========  =======

Setup and hold are the worst over both modes and every corner, power is that of the virus load window at the
configuration's period, and clock is the clock trees' share of it. P11 was stopped after its slack and electrical
checks, since the record runs and S12 judged the same layout in full. The partial runs left out the bench, the
layout checks and DRC.

Release 1.4 against release 1.3
-------------------------------

Layout F5 as signed off in run S14 at both periods, against layout 1.3 as signed off in run S11 at 7.5 ns. Worst
sign-off slack by endpoint class in ns (``make grade-slack`` on S14's build; 1.3 from S11's correlation report in
the run record *Slack correlation*):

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

Area, hold cells and clocks (own checks on S14's final database; cell classes from ``make cell-classes``, physical
design notes, section Routing):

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

The area rows give 1.4's change against 1.3 by class where no 1.3 count by the same script exists: of the 21,054 um2
more, 20,521 um2 are the repair for the faster period, 1,101 um2 hold cells and 325 um2 flops and ties, against
860 um2 less in the clock trees and 33 um2 less of antenna diodes. The 1.3 macro power is S11's figure in the run
record *Full sign-off of the routed block* (1.31 mW, the same as at 1.4's 7.5 ns).
