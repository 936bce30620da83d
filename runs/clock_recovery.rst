Clock tree and scan hold recovery (R7 to R18)
=============================================

Release 1.1 changes the clock tree stage alone and rebuilds from the frozen RTL. Its aims came from the 1.0 layout
(Clock skew and scan hold on release 1.0): at most 480 ps of ``clk_pix`` skew at the slow corner over every flop and
SRAM clock pin and less than 1.0 at the typical and fast corners, a quarter of 1.0's 1,268 hold cells on scan paths
at most, no more clock tree power than 1.0, and no margin given away. Runs R7 to R18 are ``make route`` or ``make
final`` in build folders of their own, each from a copy of the flow with the change in its row, seven or eight
threads. The sign-off figures of R11 to R17 come from the sign-off command run on the slack, clocks, electrical,
power and IR groups only (runs P1 to P7; P2 left out IR and electrical, P7 electrical), each in an output folder of its
own.

Balance on the extraction rules (R7)
------------------------------------

The clock tree stage set Metal4's wire values for the clock nets, and those replaced the extraction rules in its
estimates. R7 loaded the rules at the start of the stage. The tree builder's latency rose to 1.505 .. 1.826 ns,
close to what extraction later gave, and routing kept the balance:

=================================  ================  ================
Figure (own report, routed)        1.0 (R6)          R7
=================================  ================  ================
clk_pix skew, slow / typ / fast    543 / 392 / 303   357 / 236 / 169
Flops alone, slow                  311 ps            146 ps
Worst setup / hold, flow           +0.24 / +0.12     +0.29 / +0.12
Cells without fill                 67,802            61,977
=================================  ================  ================

Most of what is left is the SRAM clock pins, about 0.21 ns before the first flop, as in 1.0. R7 also had 5,825 fewer
cells. Setup repair at the tree stage, now on the rules' estimates, took 3,866 buffers out and put 1,172 in, where
1.0's took none out, and the routed design kept 1,682 fewer repeaters of long nets (1,164 against 2,846). R11 showed
what that cost.

Chains ordered along the tree (R8 to R10)
-----------------------------------------

R7 still put 761 hold cells on scan paths, all between flops whose clocks part four to seven levels up. R8 ordered
each chain again after the tree, keeping its flops: a walk from the chain's ``scan_in`` pin down the tree, the
branches of each net taken north first. R9 took the nearest branch to where the walk stood instead, and R10 also
kept for last the branch nearest the chain's ``scan_out`` pin.

============  ================  ==================  ==============  ==============  ==============
Run           Links, leaf /     Link length         Hold cells,     Functional      Total hold
              sibling / other                       scan path       data            cells
============  ================  ==================  ==============  ==============  ==============
1.0 (R6)      3,084 / 1,439 /   226.8 mm            1,268           654 (+256       2,816
              3,868                                                 mixed)
R7            as 1.0            226.8 mm            761             670 (+348)      2,305
R8            about 6,900 /     359.7 mm            16              1,407           1,938
              1,100 / 400
R9            6,900 / 1,100 /   260.5 mm            36              1,267           1,859
              400
R10           as R9             307.9 mm            21              1,367           1,912
============  ================  ==================  ==============  ==============  ==============

The order along the tree ends the scan padding in every variant. R8's walk made the links 59% longer, R9's 15%.
R10 brought the chains' last flops to 110 .. 820 um from their pins (R9: up to 2,070 um) for 47 mm more of links, so
R9's walk stays, and the one net from each last flop to its pin is buffered by repair. The functional class grew
from about 930 to 1,270 cells in the new tree. Its cells sit on transfers between registers behind different clock
gates, whose clocks part six or seven levels up, not on pairs whose arrivals differ more.

To the final layout: the fabric tree and the crossing inputs (R11 to R13)
--------------------------------------------------------------------------

R11 is R9 taken to the final database, with one fix that left the layout the same: the rule that keeps a chain from
ending on a synchronizer matched ``*reset_sync*``, a module name that no instance carries, so it never held. It now
matches the synchronizer stages by instance (``u_reset_*.stage*``). P1, sign-off on R11:

.. code-block:: text

   setup/func/slow   0.3448 ns    hold/func/fast   0.12475 ns    clock_skew_ns 0.149
   power total       66.2 mW      clock_power_mw   11.333
   drop/VDD          0.60225 %, 7.23 mV at input16729 (11.111, 612.082)
   drop/VSS          0.62333 %, 7.48 mV at input16725 (11.005, 608.367)

Two figures were worse than 1.0's, which had 11.12 mW in the clock trees and 5.94 and 6.17 mV of drop:

- The fabric tree drew 0.86 mW against 0.62 mW. On the rules' estimates the builder had driven the 34 leaves of the
  crossing flops with ``sg13g2_buf_8`` and its trunk with ``sg13g2_buf_16`` (49 ps of slew at the flops), where 1.0
  had ``sg13g2_buf_4`` leaves. R12 builds the fabric tree again from ``sg13g2_buf_2`` and ``_4``: 0.50 mW in R14's
  power report, and P2 read 10.98 mW for both trees on R12.
- The worst drop had moved to the west edge, onto the input buffers of ``cross_in``. Both stages of the crossing
  stand near the east pins (x = 1,724 to 1,988 um), so each input runs 1.6 to 1.8 mm from its pin to stage 1, and 1.0
  had split every run into six or seven segments. In R11, 103 of the 136 runs had at most one buffer after the input
  buffer, a ``max_cap`` buffer within 200 um of the pin that design repair had put in on the rules' estimates, so
  the whole wire switched from the west edge. The cells within 200 um of the west edge at that height drew 2.55 mW
  against 0.72 mW, 2.39 mW of it in those ``sg13g2_buf_2`` buffers.

R13 kept the flow's wire values for design repair before the tree and loaded the rules just before the tree. The
drop came back (P3: 5.61 and 5.82 mV), but the tree stage's setup repair took out 4,029 buffers, and 100 of the
crossing inputs were again left with one buffer after the input buffer, about 200 um from the pin. Hold at sign-off also fell to +0.092 ns
(P3), on an SRAM data input.

Long nets split again, small cluster drivers (R14, R15)
-------------------------------------------------------

R14 runs design repair once more after the tree stage's setup repair and before hold repair, so that every net over
400 um is split again (2,163 buffers in 1,323 nets). All 136 crossing inputs have six or seven cells again, in R14 and
R15. P4 read +0.354 ns of setup, +0.135 ns of hold and 5.85 and 6.06 mV of drop, but 11.80 mW in the clock trees: the ``clk_pix`` tree
alone drew 11.30 mW against 10.50 mW in 1.0. Its builder had driven 304 of its 1,092 sink clusters with
``sg13g2_buf_8`` and 22 with ``sg13g2_buf_2``, where 1.0 had 92 and 417 of 1,266, again on the rules' estimates of
the leaf nets. R15 gives the builder ``sg13g2_buf_2`` and ``_4`` alone for the clusters (959 and 231 of 1,190). P5, sign-off
on R15:

.. code-block:: text

   setup/func/slow   0.46919 ns   hold/func/fast   0.12948 ns    clock_skew_ns 0.186   clock_slew_ps 84.6
   power total       66.8 mW      clock_power_mw   11.008
   drop/VDD          0.47233 %, 5.67 mV at _047720_ (1355.5, 401.126)
   drop/VSS          0.49808 %, 5.98 mV at clkbuf_leaf_120_clk_pix (1303.56, 26.837)

One call for both trees, no sg13g2_buf_16 (R16, R17)
----------------------------------------------------

R15 still built the fabric tree a second time from ``sg13g2_buf_2`` and ``_4`` (from R12 on). The views of R15's
layout, written in a first sign-off run S5, showed 186.4 fF on the ``clk_fab`` pin, against 38.5 fF in 1.0: with
no larger buffer allowed, the second build left the pin driving 1.8 mm of wire to its first buffer beside the crossing
flops at the east pins. S5 was stopped. The cluster drivers of R15 already keep the crossing flops' leaves small, so
R16 builds both trees in one call again, with the cluster drivers limited and the trunk free. Its ``clk_pix`` tree
is R15's (the builder printed the same figures), and the fabric tree has nine ``sg13g2_buf_16`` on its trunk and 38
``sg13g2_buf_4`` and one ``sg13g2_buf_2`` at its leaves. P6, sign-off on R16:

.. code-block:: text

   setup/func/slow   0.41074 ns   hold/func/fast   0.13643 ns    clock_skew_ns 0.188   clock_slew_ps 84.1
   power total       67.6 mW      clock_power_mw   11.161
   drop/VDD          0.47242 %, 5.67 mV at _042868_ (1337.28, 29.746)
   drop/VSS          0.49733 %, 5.97 mV at _042967_ (1362.83, 56.947)

That is 0.04 mW over 1.0's 11.12 mW: 10.49 mW in ``clk_pix``'s tree and 0.67 mW in the fabric tree, whose nine
``sg13g2_buf_16`` drew 0.29 mW. ``make signoff`` on R16 from a clean checkout (run S6) passed 29 checks and failed the record alone, whose figures
had moved with the layout (cell area and wire length, 3.3% and 5.2% below 1.0's, and 3,430 excepted endpoints
against 3,434), and the power script at the stream load read 11.22 mW in the clock group against 11.18 mW in 1.0. R17 takes ``sg13g2_buf_16`` out of the trees' cells. Run R18 limited the root of
both trees to ``sg13g2_buf_8`` instead (``-root_buf``), beside R17: 10.98 mW as well and +0.527 ns of setup (sign-off
on the power, slack and clocks groups), but the port registers of ``clk_pix`` spread over 116 ps against 72 ps in
1.0, so R17 was kept. R17's ``clk_pix`` tree has 1,346 clusters (1,112 on ``sg13g2_buf_4``, 234 on ``_2``)
and 394 inner buffers, 243 of them ``sg13g2_buf_8``, and the fabric tree eight ``sg13g2_buf_8`` on its trunk. It is the layout of release 1.1. P7, sign-off on R17:

.. code-block:: text

   setup/func/slow   0.296501 ns  hold/func/fast   0.139718 ns   clock_skew_ns 0.239   clock_slew_ps 66.8
   power total       67.3 mW      clock_power_mw   10.976        port_skew_ns 0.0673
   drop/VDD          0.47992 %, 5.76 mV at _047313_ (1344.48, 400.186)     (IR alone, its own run)
   drop/VSS          0.49967 %, 6 mV at clkbuf_6_4_0_clk_pix (1221.08, 215.762)

Before and after
----------------

Own figures come from ``make clock-report``, ``make hold-report`` and the power script of ``make stream-power`` on the
final database; sign-off figures from P7 and, for 1.0, from run S3. Sign-off run S7 judged R17's layout again from a
clean checkout (Full sign-off of the routed block, section S7).

=====================================  ====================  ====================  =========================
Figure                                 Release 1.0 (S3)      Run R17 (P7)          Target
=====================================  ====================  ====================  =========================
clk_pix skew, slow                     543 ps                370 ps                at most 480 ps
clk_pix skew, typical / fast           392 / 303 ps          256 / 186 ps          below 1.0
clk_pix insertion, slow                1.900 ns              1.997 ns              at most 3.0 ns
Hold cells, scan path                  1,268                 65                    at most 317
Hold cells, all classes                2,816, 24,008 um2     1,769, 14,452 um2     counted
Clock tree power, virus (sign-off)     11.12 mW              10.98 mW              at most 1.0's
Clock tree power, stream (own)         11.18 mW              11.03 mW              at most 1.0's
Setup, worst, func (sign-off)          +0.278 ns             +0.297 ns             at least 1.0's
Setup, worst, shift (sign-off)         +15.569 ns            +15.369 ns            at least 1.0's
Hold, worst (sign-off)                 +0.124 ns             +0.140 ns             at least 1.0's
Worst drop, VDD / VSS                  5.94 / 6.17 mV        5.76 / 6.00 mV        at most 1.0's
Register skew (sign-off)               301 ps                239 ps
Clock slew at the pins, typical        71.9 ps               66.8 ps               at most 150 ps
Port register spread, slow             72 ps                 67 ps                 at most 500 ps
Power at virus load (sign-off)         68.0 mW               67.3 mW
Power while pixels stream (own)        48.8 mW               47.9 mW
Cells without fill                     67,802                63,900
=====================================  ====================  ====================  =========================

The stream figures are the clock group and the total of the power script behind ``make stream-power``
(``scripts/power_activity.py``) over the stretch of the ``stream`` run in which pixels flow (207,078 to 391,399 ns),
at the typical corner, run on the final database of S3 and of R17 with the same options as that target. The rest of
the sign-off is in the record of S7. Between R11 and R18 the same flow gave sign-off setup slacks from +0.17 to +0.53
ns and hold slacks from +0.09 to +0.14 ns, and the flow's own routed figures did not rank them (R12: +0.30 ns in the
flow, +0.17 ns at sign-off). The shift mode's worst setup, always a reset path with 15 to 17 ns to spare, moved
between +15.37 and +16.97 ns. A change smaller than those spreads is not a gain or a loss that these runs can show.

Worse than 1.0
--------------

- Functional hold cells: 1,195 against 654, with the mixed ones about 930 in 1.0. 486 of them sit between
  ``u_frontend.written`` and ``u_frontend.cfg`` and 218 between ``u_apply.u_coef.slope_even`` or ``slope_odd`` and
  ``u_apply.u_coef.step``, behind clock gates whose branches part six or seven levels up. The total still falls by
  1,047 cells.
- Insertion delay: the last ``clk_pix`` sink arrives 0.10 ns later than in 1.0 at the slow corner, and the mean
  arrival is 1.904 ns against 1.682 ns, inside the 3.0 ns limit.
- The shift mode's worst setup slack is 0.20 ns below 1.0's, on a reset path with 15.4 ns to spare, within the spread
  above.
- Four hold cells stand on reset and test pins, where 1.0 had none.

Not checked: the P runs left out DRC, LVS, antennas, routing and the functional checks, which S7 runs; no variant
was run with other seeds or thread counts, so the spread above is between variants, not of one flow.
