Clock tree: buffer distance and the test-pin delays (C1, C2)
============================================================

The first clock tree stage (``flow/cts.tcl``) was run on the placed database of the 68,527-cell netlist with a
sink cluster size of 8, a skew bound of 0.3 ns and 200 um between tree buffers, a value taken as a starting point
for the root. The tree builder reported:

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 28.
   [INFO CTS-0102]  Path depth 26 - 28
   [INFO CTS-0901]  Latency 3528.7 - 3835.8 ps, skew 307.0 ps, largest slew at a register 83.5 ps, wire 290871 um

An insertion delay of 3.8 ns misses the specification's 3.0 ns. The distance between buffers bounds every wire of
the tree, not only the root, so each branch got a buffer every 200 um on top of its fanout levels. We built the tree
three times more on the same placement, changing only the distance:

====================================  =================  ===========  ======
Distance between buffers              clk_pix latency    Depth        Skew
====================================  =================  ===========  ======
none                                  1.25 .. 1.58 ns    7 .. 10      331 ps
500 um                                1.72 .. 2.00 ns    10 .. 12     280 ps
800 um, sg13g2_buf_16 at the root     1.35 .. 1.68 ns    7 .. 9       331 ps
====================================  =================  ===========  ======

The stage now gives no distance. The tree builder buffers the long wire from the north pin on its own, and the fanout
limit of 8 holds at every level (``-sink_clustering_size 8``).

The same run ended hold repair at -3.46 ns, with 4,640 hold buffers and 6,821 ns of negative hold slack, on the
``SCE`` pins and the reset pins behind the ``test_mode`` bypass. The flow constraints give ``scan_en`` and
``test_mode`` a delay from each clock with ``-add_delay``. Read again after the tree, they add delays counted from
the tree's mean arrival beside the ideal-clock ones, which remain and make the input arrive 3.4 ns before the clock
at the flops. The stage now removes the test pins' delays of both clocks before it reads the constraints again.

==========================  ========================  =====================
Figure (slow corner)        C1                        C2
==========================  ========================  =====================
clk_pix latency             3.53 .. 3.84 ns           1.36 .. 1.66 ns
clk_pix skew                307 ps (tree builder)     292 ps
clk_fab latency             1.68 .. 1.69 ns           0.73 ns
Hold buffers                4,640                     548
Worst hold after repair     -3.46 ns                  +0.09 ns (fast corner)
==========================  ========================  =====================

C2 is on the 55,796-cell netlist and the floorplan of run G8 (``channels.rst``), so its figures are the stage's own
reports (``build/flow/cts/timing``), with SRAM clock pins left out. The SRAMs' clock pins were added to the report
afterwards; on the routed database they lie inside the registers' range (``route_timing.rst``).
