IR hot spots at virus load (S3, S7, S10, S11)
=============================================

The IR analysis of sign-off runs S3 (release 1.0), S7 (release 1.1), S10 (release 1.2) and S11 (release 1.3) feeds each rail at its five taps on the
TopMetal1 straps and nowhere else, and takes its load from the virus run's window over the frame that runs on the
first grid with the refit forced at line 16 (244,406 to 336,664 ns of 347,820). The maps and the tables below are
drawn by ``scripts/ir_map.py`` (``make ir-map``) from the per-pin voltages of each run, on the DEF that it judged; the
script fails on any other DEF. The maps are those of S11.

.. image:: ../doc/images/ir_VDD.png
   :width: 600

.. image:: ../doc/images/ir_VSS.png
   :width: 600

Power and worst drop (S3)
-------------------------

The window raises the virus power by a third. Sign-off had averaged the activity over the whole run, whose first
20,000 cycles build the grid while the pixel datapaths idle.

=================================================  ==========  ==============  ==============
Run, layout, activity                              Power (mW)  VDD worst (mV)  VSS worst (mV)
=================================================  ==========  ==============  ==============
S2, planning core, whole virus run                 56.9        3.94            4.43
R6 (``--only power,ir``), whole virus run          50.2        4.26            4.45
S3, R6 layout, load window                         68.0        5.94            6.17
S3 at 1.25 times the virus power                   85.0        7.43            7.72
=================================================  ==========  ==============  ==============

The specification's limit is 1.6% (19.2 mV) at virus power and 2% (24 mV) at 1.25 times. The worst rail, VSS, uses
0.51%, and 7.72 mV at 1.25 times. Static drop is linear in the load, so the 1.25 times row scales the analysis.

Hot spots (S3)
--------------

====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
Rail  Bin centre (um)  Drop (mV)  Drop (%)  x1.25 (mV)  Margin to 24.0 mV  Power in 50 um (mW)  Modules (mW)                   Clock buffers (mW)  Nearest tap (um)
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
VDD   1317, 412        5.94       0.49      7.43        16.57              0.55                 u_apply 0.53                   1 (0.01)            628
VDD   1568, 38         5.83       0.49      7.29        16.71              0.45                 u_apply 0.38                   5 (0.07)            549
VDD   1418, 62         5.78       0.48      7.22        16.78              0.56                 u_apply 0.46                   9 (0.10)            647
VDD   1342, 238        5.68       0.47      7.09        16.91              0.37                 u_apply 0.37                   0 (0.00)            635
VDD   1217, 612        5.49       0.46      6.86        17.14              0.95                 u_crossing 0.56, u_apply 0.26  8 (0.13)            594
VDD   1568, 388        5.34       0.45      6.67        17.33              0.31                 u_smoother 0.18, u_apply 0.08  8 (0.06)            380
VSS   1368, 62         6.17       0.51      7.72        16.28              0.44                 u_apply 0.35                   11 (0.09)           701
VSS   1368, 388        6.13       0.51      7.67        16.33              0.57                 u_apply 0.57                   0 (0.00)            594
VSS   1342, 238        6.08       0.51      7.60        16.40              0.37                 u_apply 0.37                   0 (0.00)            649
VSS   1368, 562        5.64       0.47      7.05        16.95              0.31                 u_apply 0.25, u_crossing 0.02  2 (0.04)            605
VSS   1794, 62         5.35       0.45      6.69        17.31              0.15                 u_apply 0.14                   1 (0.01)            410
VSS   1368, 813        5.19       0.43      6.49        17.51              0.25                 u_apply 0.19                   4 (0.05)            503
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================

Each row is a local maximum of the worst drop in bins of about 25 um, at least 150 um from a worse one. Power,
modules and clock buffers count the instances within 50 um of the bin centre. Cells with generated names are given
the module of most of their neighbours, so the module split is an estimate.

- Every hot spot lies in the macro-free spine south of the middle, over the apply datapath, 380 to 700 um from the
  nearest tap. The drop follows the distance to the taps more than the local load, which is 0.15 to 0.95 mW within
  50 um. The two south taps at W/4 and 3W/4 stand near the GRID macros at the two ends of the south band, so the
  apply datapath between them is fed from about 600 um away.
- No spot sits on a cluster of clock buffers: the rows count 0 to 11 tree buffers with at most 0.13 mW.
- The statistics datapath in the north of the spine, under the north-centre tap, shows 2 to 3 mV.

Clearing
--------

A spot is cleared when it exceeds the limit or when its drop at 1.25 times the virus power exceeds half of the 2%
limit (12 mV), which leaves the chip's grid the other half up to the taps (Gypsophila-CCM physical design notes,
section ECO). The worst spot is 7.72 mV at 1.25 times, so no spot needs clearing, the ECO stage's strap list
(``ir_straps`` in the settings) stays empty, and no strap was added. There is therefore no before-and-after record
of a cleared spot.

Release 1.1 (S7)
----------------

Release 1.1 changed the clock trees and the cells that timing repair put in, not the grid, the taps or the
placement of the datapaths. On S7's layout the virus load draws 67.3 mW, 10.98 mW of it in the clock trees (S3:
68.0 and 11.12 mW), and the worst drops are 5.76 mV on VDD and 6.00 mV on VSS (0.50%), 7.50 mV at 1.25 times.

====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
Rail  Bin centre (um)  Drop (mV)  Drop (%)  x1.25 (mV)  Margin to 24.0 mV  Power in 50 um (mW)  Modules (mW)                   Clock buffers (mW)  Nearest tap (um)
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
VDD   1342, 412        5.76       0.48      7.20        16.80              0.48                 u_apply 0.47                   1 (0.01)            603
VDD   1342, 12         5.65       0.47      7.06        16.94              0.28                 u_apply 0.23                   4 (0.05)            737
VDD   1443, 162        5.54       0.46      6.93        17.07              0.51                 u_apply 0.46                   4 (0.05)            572
VDD   1267, 212        5.41       0.45      6.76        17.24              0.40                 u_apply 0.36                   1 (0.04)            657
VDD   1443, 538        5.31       0.44      6.63        17.36              0.30                 u_apply 0.23                   2 (0.07)            512
VDD   1242, 638        5.16       0.43      6.45        17.55              0.70                 u_apply 0.31, u_crossing 0.31  11 (0.08)           625
VSS   1217, 212        6.00       0.50      7.50        16.50              0.38                 u_apply 0.33                   1 (0.04)            596
VSS   1368, 188        5.94       0.49      7.42        16.58              0.30                 u_apply 0.30                   0 (0.00)            643
VSS   1292, 38         5.87       0.49      7.34        16.66              0.48                 u_apply 0.40                   6 (0.08)            744
VSS   1368, 388        5.74       0.48      7.17        16.83              0.48                 u_apply 0.47                   1 (0.01)            594
VSS   1568, 512        5.52       0.46      6.90        17.10              0.30                 u_apply 0.21, u_crossing 0.03  3 (0.07)            398
VSS   1368, 562        5.49       0.46      6.86        17.14              0.38                 u_apply 0.24, u_crossing 0.02  9 (0.11)            605
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================

- The hot spots lie where they lay in S3, in the spine south of the middle over the apply datapath, 400 to 740 um
  from the nearest tap. The worst VSS spot sits beside the leaf buffer ``clkbuf_6_4_0_clk_pix`` at (1,221.1,
  215.8) um, with one clock buffer and 0.38 mW within 50 um, so it is the distance to the taps, not a cluster of clock
  buffers, that sets it.
- No spot is over half the 2% limit at 1.25 times (12 mV), so none needs clearing, and ``ir_straps`` stays empty.
- Run R11, a trial layout of this release, had put its worst drop on the west edge (7.48 mV on VSS), where single
  buffers drove the 1.8 mm crossing inputs. The flow splits those nets again since, and the west edge holds no hot
  spot in S7 (Clock tree and scan hold recovery, section To the final layout).
- The VSS map keeps the step at mid-height that S3's showed. The database has every VSS strap over the spine whole
  there (VSS straps over the spine at mid-height).

Release 1.2 (S10)
-----------------

Release 1.2 moved the two crossing banks to the west and east edges, where the virus run toggles every ``cross_in``
bit every cycle, and changed nothing in the grid or the taps. On S10's layout the virus load draws 68.0 mW, 11.28 mW
of it in the clock trees, and the worst drops are 5.48 mV on VDD and 6.10 mV on VSS (0.51%), 7.63 mV at 1.25 times.

====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
Rail  Bin centre (um)  Drop (mV)  Drop (%)  x1.25 (mV)  Margin to 24.0 mV  Power in 50 um (mW)  Modules (mW)                   Clock buffers (mW)  Nearest tap (um)
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
VDD   1317, 12         5.48       0.46      6.85        17.15              0.30                 u_apply 0.25                   4 (0.05)            758
VDD   1342, 212        5.46       0.46      6.82        17.18              0.35                 u_apply 0.35                   0 (0.00)            643
VDD   1468, 62         5.40       0.45      6.75        17.25              0.51                 u_apply 0.43                   7 (0.09)            607
VDD   1443, 388        5.17       0.43      6.46        17.54              0.26                 u_apply 0.26                   0 (0.00)            504
VDD   1342, 562        5.12       0.43      6.40        17.60              0.55                 u_apply 0.22, u_crossing 0.19  11 (0.15)           615
VDD   1142, 312        4.97       0.41      6.22        17.78              0.32                 u_apply 0.27                   4 (0.05)            507
VSS   1368, 312        6.10       0.51      7.63        16.37              0.63                 u_apply 0.61, u_crossing 0.01  1 (0.01)            605
VSS   1368, 12         5.99       0.50      7.49        16.51              0.26                 u_apply 0.20                   6 (0.06)            729
VSS   1468, 162        5.89       0.49      7.36        16.64              0.50                 u_apply 0.43                   5 (0.06)            564
VSS   1267, 438        5.68       0.47      7.10        16.90              0.26                 u_apply 0.24                   1 (0.02)            602
VSS   1594, 262        5.63       0.47      7.04        16.96              0.56                 u_apply 0.47                   7 (0.09)            406
VSS   1167, 212        5.59       0.47      6.99        17.01              0.34                 u_apply 0.34                   0 (0.00)            550
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================

- The hot spots stay in the spine south of the middle over the apply datapath, 400 to 760 um from the nearest tap.
  The worst VSS spot sits on a cell of the apply unit at (1,366.8, 306.0) um with 0.63 mW within 50 um.
- The crossing banks stand about 750 um from the nearest tap, but their flops see at most 2.79 mV (VDD) and 2.99 mV
  (VSS) in the west bank and 2.31 and 3.17 mV in the east bank, well below the spine's drops. No hot spot lies on
  either edge; the crossing shows only in the spine, where the long run between the stages passes (0.19 mW within
  50 um of the VDD spot at y = 562 um).
- No spot is over half the 2% limit at 1.25 times (12 mV), so none needs clearing, and ``ir_straps`` stays empty.

Release 1.3 (S11)
-----------------

Release 1.3 changed the clock tree, the repair margins and the long-net length, and nothing in the grid or the taps
(Power and area recovery on the 1.2 floorplan). On S11's layout the virus load draws 66.0 mW (65.977), 9.97 mW of it
in the clock trees, and the worst drops are 5.38 mV on VDD and 5.88 mV on VSS (0.49%), 7.35 mV at 1.25 times.

====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
Rail  Bin centre (um)  Drop (mV)  Drop (%)  x1.25 (mV)  Margin to 24.0 mV  Power in 50 um (mW)  Modules (mW)                   Clock buffers (mW)  Nearest tap (um)
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================
VDD   1368, 338        5.38       0.45      6.73        17.27              0.52                 u_apply 0.52                   1 (0.01)            586
VDD   1242, 12         5.25       0.44      6.56        17.44              0.24                 u_apply 0.20                   4 (0.04)            729
VDD   1342, 188        5.24       0.44      6.55        17.45              0.37                 u_apply 0.34                   2 (0.03)            652
VDD   1443, 62         5.21       0.43      6.51        17.48              0.38                 u_apply 0.33                   5 (0.04)            626
VDD   1242, 538        4.84       0.40      6.06        17.94              0.55                 u_apply 0.28, u_crossing 0.15  9 (0.12)            601
VDD   1568, 438        4.78       0.40      5.98        18.02              0.44                 u_apply 0.32                   12 (0.12)           376
VSS   1292, 38         5.88       0.49      7.35        16.65              0.45                 u_apply 0.39                   8 (0.07)            744
VSS   1393, 212        5.81       0.48      7.26        16.74              0.36                 u_apply 0.30                   2 (0.06)            610
VSS   1468, 38         5.68       0.47      7.10        16.90              0.36                 u_apply 0.32                   4 (0.04)            634
VSS   1568, 188        5.47       0.46      6.83        17.16              0.41                 u_apply 0.38                   3 (0.03)            464
VSS   1368, 512        5.37       0.45      6.72        17.28              0.35                 u_apply 0.28, u_crossing 0.03  4 (0.04)            597
VSS   1568, 438        5.22       0.43      6.53        17.47              0.44                 u_apply 0.32                   12 (0.12)           391
====  ===============  =========  ========  ==========  =================  ===================  =============================  ==================  ================

- The hot spots stay over the apply datapath in the south of the spine, 380 to 740 um from the nearest tap. The
  worst VSS spot moved to the south edge of the spine, on a buffer of the ``clk_pix`` tree at (1,281.8, 26.8) um,
  with 0.45 mW within 50 um; the worst VDD spot is a cell of the apply unit at (1,356.7, 332.3) um.
- The crossing flops see at most 3.20 mV (VDD) and 3.27 mV (VSS) in the west bank and 2.24 and 2.98 mV in the east
  bank, against 2.79, 2.99, 2.31 and 3.17 mV in S10. The bus keeps four repeaters a bit instead of six, and no hot
  spot lies on either edge.
- No spot is over half the 2% limit at 1.25 times (12 mV), so none needs clearing, and ``ir_straps`` stays empty.
- The VSS map keeps the step at mid-height.

Seen in the grid model
----------------------

The VSS map shows a step of about 1.6 mV across the whole spine at y = 875 um, midway between the two tap lines,
where the drop jumps from 4.7 mV south of it to 3.1 mV north of it. VDD shows none. The branch currents of run S3
(``ir/VSS.current.csv``) show why: on each of the nine VSS TopMetal1 straps over the spine (x = 881.62 to
1,744.82 um), the analysis's grid model joins the node at y = 873.18 um to the strap's north end at y = 1,733.13 um
by one resistor and has no segment from 873.18 to 880.74 um, although the DEF draws each strap in one piece from
y = 10.71 to 1,735.65 um. The south half is thus fed from the north over 860 um of strap rather than across the
midline, which makes the reported VSS drop south of the midline pessimistic. The sign-off command passes the drop
check with it, so no pending row is needed. We did not find the cause inside the analysis. The database itself holds
each of these straps whole, with full via stacks across the break (VSS straps over the spine at mid-height).
