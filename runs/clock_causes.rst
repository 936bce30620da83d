Clock skew and scan hold on release 1.0 (A1)
============================================

Release 1.0 met the clock targets with little to spare: 543 ps of ``clk_pix`` skew over every flop and SRAM clock
pin at the slow corner against 0.6 ns (run S3, ``make clock-report``), while the clock tree stage had reported
323 ps on the same tree. The routed repair had also put about 1,900 hold cells on scan paths. A1 reads the 1.0
layout before anything is changed. It is ``make clock-causes`` and ``make hold-report`` on the build of run S3
(release 1.0, commit ``0eb5fec``), with no layout stage run again.

- ``make clock-causes`` runs ``scripts/clock_sinks.tcl`` on the routed database with its extracted parasitics, and
  on the clock tree stage's database with the flow's estimates, one session a corner. Each arrival is the late
  rising edge at the clock pin, with the derates off, counted from the edge at the port. ``scripts/clock_analysis.py``
  groups the sinks and compares the two trees level by level.
- ``make hold-report`` classes every hold cell of the final database by the pins that it feeds, at the fast corner
  (``scripts/hold_buffers.tcl``).

Which sinks set the skew
------------------------

At every corner the earliest sink is an SRAM clock pin and the latest is a flop of the statistics datapath in the
middle of the spine:

.. code-block:: text

   corner slow
   sinks 8141, arrival 1.357 .. 1.900 ns, skew 0.543 ns
   group                         sinks   first    last      p1     p99
   flop                           8126   1.589   1.900   1.616   1.785
   sram                             15   1.357   1.753   1.357   1.753
   latest leaves
     clknet_leaf_27_clk_pix         5 sinks at (1152.24, 999.81) 1.900 ns, level 7, gated 0, first u_stats.channel_2\[9\]...
     clknet_leaf_29_clk_pix         4 sinks at (1119.60, 1090.53) 1.900 ns, level 7, gated 0, first u_stats.g_product\[4\]...
   earliest sinks
     u_smoother.u_state_ram\[0\].u_macro/A_CLK        sram  (2301.44, 1679.41) 1.357 ns, level 6
     u_smoother.u_state_ram\[1\].u_macro/A_CLK        sram  (2301.44, 1476.63) 1.357 ns, level 6

===============================  ==============  ==============  ==============
Figure (ns)                      slow            typ             fast
===============================  ==============  ==============  ==============
All sinks                        1.357 .. 1.900  0.852 .. 1.245  0.555 .. 0.858
Flops                            1.589 .. 1.900  0.982 .. 1.245  0.621 .. 0.858
Flops, 1st to 99th percentile    1.616 .. 1.785  0.995 .. 1.123  0.632 .. 0.755
SRAM clock pins                  1.357 .. 1.753  0.852 .. 1.119  0.555 .. 0.749
Skew                             0.543           0.392           0.303
===============================  ==============  ==============  ==============

- Thirteen of the 15 SRAM clock pins hang one buffer level higher than the flops (level 6 against 7), most of them two
  to a ``sg13g2_buf_2``. On the tree stage's estimates they already came 0.22 ns before the flops (1.156 .. 1.445 ns
  against 1.377 .. 1.479 ns), so the tree builder set them early, and routing did not.
- The latest sinks are 18 flops of the statistics products and channels at the centre of the spine, not the far
  corners from the north clock pin (the GRID2 clock pin at the south-east corner arrives at 1.385 ns). Their branch
  leaves the root at the core centre, runs 840 um to the north-west and comes back: a 1,273 um net at level 5
  drives a ``sg13g2_buf_2`` beside them. That branch grew by 0.44 ns from the tree stage to the routed layout,
  against 0.24 ns for the mean sink.
- The flops alone spread over 102 ps on the tree stage's estimates (1.377 .. 1.479 ns) and over 311 ps once
  routed and extracted.

What routing adds by level
--------------------------

Every sink arrived 0.18 to 0.45 ns later on the routed layout than on the tree stage's estimates, and the spread of
that growth is what turned 102 ps among the flops into 311 ps. The growth column is the increase of each level's
driver arrival over its parent's increase, so it counts the level's own stage. The wiring is read from the final
DEF.

.. code-block:: text

   level  nets   hpwl um  stage ns  wire ns  growth ns    max  ndr  Metal1  Metal2  Metal3  Metal4  Metal5 wire/hpwl
       0     1       733     0.000    0.137      0.000  0.000    1       0       1       0     664      73      1.01
       1     1       997     0.253    0.029      0.057  0.057    1       0       2     227     614     238      1.08
       2     3      3803     0.213    0.052      0.034  0.039    3       0      78    1423    1426    1265      1.10
       3    12      6595     0.180    0.022      0.035  0.100   12       0     201    2730    3064    2506      1.29
       4    30     12560     0.190    0.017      0.033  0.073   30       0     378    5132    7245    3721      1.31
       5    71     24907     0.184    0.010      0.033  0.107    0       0    4359   12871    9437    2124      1.16
       6   220     56113     0.181    0.005      0.032  0.127    0       0   13939   34899   15693     875      1.17
       7  1214    104577     0.185    0.002      0.022  0.064    0       0   47787   64091   17560    2659      1.26
       8    58      5804     0.180    0.003      0.017  0.033    0       0    3040    3553     981      59      1.31

- Detours are small: the routed length is 1.0 to 1.3 times the half perimeter of each level's nets, about what a
  Steiner tree of that many pins needs.
- Width and spacing: levels 0 to 4 (47 nets) carry the tree builder's rule of double spacing at the default width,
  the rest none. From the typical SPEF the ruled nets have 0.11 fF/um of wire capacitance and the others 0.13 to
  0.135, coupling included.
- Layers: 265 mm of clock wire, 47% on Metal3 and 26% on Metal2, and only 5% on Metal5. The leaf nets reach their
  sinks on Metal2 with a via stack at every pin, which puts their resistance at 3.5 ohm/um against 0.8 ohm/um on the
  trunk levels.
- Each level adds about 30 ps, and up to 127 ps on a few branches. The tree was balanced on the flow's own wire
  values: the clock tree stage sets Metal4's resistance and capacitance for clock wires (``set_wire_rc -clock -layer
  Metal4``, 0.63 ohm/um and 0.17 fF/um), and those values replace the extraction rules in the estimates. The tree
  builder itself expected routing to add 54 ps (``CTS-0912``). Branches with long Metal2 and Metal3 stretches
  gain the most, so the estimate's error is not the same on every branch.

Hold cells by class
-------------------

.. code-block:: text

   hold cells 2816, area 24008.1 um2: 2662 inserted as hold<N>, 154 buffers resized into delay cells

   class                 cells  resized   share   area um2   share
   scan path              1268        1   45.0%     9407.7   39.2%
   functional data         654        0   23.2%     4755.5   19.8%
   SRAM inputs             618      153   21.9%     7720.3   32.2%
   reset and test pins       0        0    0.0%        0.0    0.0%
   output ports              0        0    0.0%        0.0    0.0%
   mixed                   276        0    9.8%     2124.7    8.8%

The mixed cells are 256 that feed a functional and a scan input on one net, 17 SRAM and functional, and 3 SRAM and
scan. The scan cells serve 1,066 launch-capture pairs:

.. code-block:: text

   relation          pairs hold cells  mean ns   max ns  slack ns
   3 levels up           3          3    0.075    0.105     0.182
   4 levels up          61         65    0.024    0.064     0.144
   5 levels up         130        146    0.031    0.205     0.143
   6 levels up         748       1128    0.019    0.201     0.164
   7 levels up         117        172    0.020    0.184     0.167
   scan-in port          7         13        -        -     0.183

No pair that needed a hold cell shares a leaf or hangs on sibling leaves, and the mean difference of the two
arrivals is only 20 ps. What pads a shift path is that its two clocks part three to seven levels up, so that the
common path credit leaves the 5% early and late derates on most of the tree. Together with the 50 ps uncertainty and
the repair's 0.10 ns margin that outweighs a flop's clock-to-output on a short Q to SCD wire. The chains were stitched
by location after the first global placement: of their 8,391 links 3,084 join flops of one leaf, 1,439 sibling
leaves and 3,868 flops farther apart in the tree.

Clock tree power
----------------

From sign-off's own per-instance report at virus load (S3), the clock tree cells draw 11.12 mW of the 68.03 mW:
10.50 mW in the 1,609 buffers and gates of ``clk_pix`` and 0.62 mW in the 45 of ``clk_fab``, each cell with the
switching of the net that it drives.

What follows
------------

- Balance the tree on estimates that follow the extraction rules, so that its balance holds after routing.
- Order each chain again after the tree, along it, so that consecutive flops share a leaf or sibling leaves.
- The SRAM clock pins are early by the tree builder's choice, and that keeps hold at the SRAM inputs (about 640
  hold cells on ``A_DIN`` already) from needing more. We leave them early unless the skew target needs them.

Not checked here: the typical and fast corners' growth by level (``make clock-causes`` writes them, and they follow
the slow corner's pattern), and the clock nets' coupling to particular neighbours, which the SPEF does not separate.
