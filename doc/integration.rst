Gypsophila-CCM integration notes
================================

The block ``ccm`` goes into the chip as one hard macro. It carries its own clock trees, reset synchronizers, scan
chains and power grid up to TopMetal1. The chip joins it at 377 signal pins on the die edge and at ten supply taps on
its TopMetal1 straps, and routes over it on TopMetal2. These notes describe release 1.3. Every figure in them was
read off the layout that run S11 built with ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
``0f2111a``, with an empty build folder, and that the run signed off (SIGNOFF PASS under the release bars, with the
project's own checks passing after it).

Release 1.3 takes power and area back on release 1.2's RTL, constraints, synthesized netlist and placement: the clock
tree's leaves fill up to the fanout limit, hold is padded by endpoint class, the routed setup margin is smaller,
cells are sized down on the repaired global routes and long nets are split every 600 um (run record Power and area
recovery on the 1.2 floorplan). The clock trees, the scan order along them and the cells of timing repair changed
with it. The two ``clk_fab`` banks of the crossing bus stand where release 1.2 put them, stage 1 in a region at the
west core edge beside the ``cross_in`` pins and stage 2 at the east edge beside the ``cross_out`` pins.

The outline, the pins, the straps and the taps are those of releases 1.0 to 1.2. We compared S11's DEF with S10's.
The ``UNITS``, ``DIEAREA``, ``ROW`` and ``TRACKS`` lines and the whole ``PINS`` (377 pins) and ``SPECIALNETS``
sections are identical line for line, and the ten supply taps that the flow writes for the sign-off are the same
points. S11's LEF differs from S10's in the antenna figures of the signal pins, so the chip must take its antenna
check from the 1.3 abstract. The Liberty models differ in the clock insertion, the ``clk_pix`` pin load and every
arc of the ports (sections Clocks and Crossing bus at the pins).

Outline
-------

The coordinates below are those of the block placed in R0, with the origin at its south-west corner. The LEF
(``FOREIGN ccm 0 0``), the DEF and the GDS share that origin and the same extent.

=============  =====================================================================
Item           Release 1.3 (run S11)
=============  =====================================================================
Die            2,609.76 x 1,750.14 um, 4.567 mm2
Core           2,589.60 x 1,727.46 um, from (10.08, 11.34) to (2,599.68, 1,738.80)
Rows           457 rows of 5,395 sites (0.48 x 3.78 um)
Margin         10.08 um on the west and east edges, 11.34 um on the south and north
=============  =====================================================================

The north edge carries the input stream, ``clk_pix``, ``rst_pix_n`` and the test pins. The south edge carries the
output stream and ``scan_out``, the west edge the crossing bus input with ``clk_fab`` and ``rst_fab_n``, and the east
edge the crossing bus output.

The margin is the block's own keep-out. It holds no cells, only the pins, the wires that run from them into the
core and the ends of the TopMetal1 straps, which reach at most 0.63 um past the core edge. Inside the core the
15 SRAMs keep their own halos and channel blockages (Gypsophila-CCM physical design notes, section Keep-outs), which
the abstract covers with its obstruction.

=========  ===============================================================  ======================================
Layer      Use in the block                                                 Abstract
=========  ===============================================================  ======================================
Metal1     cell pin access, supply rails (0.44 um, every row)               obstruction over the whole outline
Metal2     signals, pins on the north and south edges                       obstruction over the whole outline
Metal3     signals, pins on the west and east edges                         obstruction over the whole outline
Metal4     signals, SRAM supply pins                                        obstruction over the whole outline
Metal5     signals, supply straps (1.89 um, 37.80 um a rail; 2.0 um over    obstruction over the whole outline
           the SRAMs)
TopMetal1  supply straps only                                               VDD and VSS pins on the straps,
                                                                            obstruction everywhere else
TopMetal2  not used                                                         free
=========  ===============================================================  ======================================

Pins
----

Every signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the die from its edge, so its centre lies
0.36 um inside the edge (y = 1,749.78 on the north, 0.36 on the south, x = 0.36 on the west, 2,609.40 on the east).
North and south pins stand on every fourth Metal2 track (1.92 um), west and east pins on every second Metal3 track
(0.84 um), and the tracks start at the die origin. The groups follow each other at the same pitch, so each edge is
one unbroken row. Bit 0 of a bus comes first, from west to east or from south to north. The table gives the
coordinate along the edge of the first and last pin centre, derived from the DEF of run S11.

=================  =====  ======  =====  ==========================  ==========
Ports              Edge   Layer   Pins   First .. last centre (um)   Pitch (um)
=================  =====  ======  =====  ==========================  ==========
``scan_in[8:0]``   north  Metal2  9      x 1,347.84 .. 1,363.20      1.92
``scan_en``        north  Metal2  1      x 1,365.12
``test_mode``      north  Metal2  1      x 1,367.04
``clk_pix``        north  Metal2  1      x 1,368.96
``rst_pix_n``      north  Metal2  1      x 1,370.88
``s_axis_tready``  north  Metal2  1      x 1,372.80
``s_axis_tvalid``  north  Metal2  1      x 1,374.72
``s_axis_tlast``   north  Metal2  1      x 1,376.64
``s_axis_tuser``   north  Metal2  2      x 1,378.56 .. 1,380.48      1.92
``s_axis_tdata``   north  Metal2  36     x 1,382.40 .. 1,449.60      1.92
``m_axis_tdata``   south  Metal2  36     x 1,259.04 .. 1,326.24      1.92
``m_axis_tuser``   south  Metal2  1      x 1,328.16
``m_axis_tlast``   south  Metal2  1      x 1,330.08
``m_axis_tvalid``  south  Metal2  1      x 1,332.00
``m_axis_tready``  south  Metal2  1      x 1,333.92
``scan_out[8:0]``  south  Metal2  9      x 1,335.84 .. 1,351.20      1.92
``cross_in``       west   Metal3  136    y 558.60 .. 672.00          0.84
``clk_fab``        west   Metal3  1      y 672.84
``rst_fab_n``      west   Metal3  1      y 673.68
``cross_out``      east   Metal3  136    y 559.44 .. 672.84          0.84
=================  =====  ======  =====  ==========================  ==========

By edge this is 54 pins on the north (1,347.84 .. 1,449.60), 49 on the south (1,259.04 .. 1,351.20), 138 on the
west (558.60 .. 673.68) and 136 on the east (559.44 .. 672.84). ``cross_out[k]`` lies one pitch north of
``cross_in[k]``. The LEF pins were compared with the DEF pins by shape and layer on the layout of 1.1, and all 377
are equal. Neither the DEF pins nor the LEF pin shapes changed in 1.2 or 1.3.

Power
-----

The block has one supply domain, VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD and ``VSS!`` joins VSS
inside the block. The grid has no ring, and the chip joins it only through the TopMetal1 straps, which are the
supply pins of the abstract.

The TopMetal1 straps are 10.00 um wide and run north to south in pairs, VDD first and VSS 15.00 um east of it
(5.00 um apart). The pair pitch is 107.90 um, a 24th of the core width, and the first VDD strap is centred 100.40 um
east of the core's west edge. That gives 24 VDD straps and 23 VSS straps, because the VSS strap of the last pair
would lie outside the core and is not drawn. Each strap ends at its last via to the grid beneath, so the straps over
the SRAM stacks are shorter than those over the spine.

=====  ======  ========================  =============================  =========================
Rail   Straps  Centres (um)              Straps, counted from the west  Extent in y (um)
=====  ======  ========================  =============================  =========================
VDD    24      110.48 + n x 107.90,      1 to 7 and 19 to 24            20.34 .. 1,711.02
               n = 0 .. 23               8 to 16                        12.285 .. 1,739.43
                                         17 and 18                      20.34 .. 1,739.43
VSS    23      125.48 + n x 107.90,      1 to 7 and 19 to 23            30.34 .. 1,721.02
               n = 0 .. 22               8 to 16                        10.71 .. 1,735.65
                                         17 and 18                      30.34 .. 1,735.65
=====  ======  ========================  =============================  =========================

Each rail is fed at five taps where the chip's TopMetal2 straps land. The tap points are x = W/6, W/2 and 5W/6 on
y = 3H/4, and x = W/4 and 3W/4 on y = H/4, with W and H those of the die, and each tap sits on the centre line of the
rail's strap nearest its point. The sign-off's IR analysis feeds the rails at these ten taps and nowhere else, so
the chip's TopMetal2 straps must land on them for the block's drop to hold. From the layout of run S11, in die
coordinates:

=============  =======================  ======  =======================  ======
Point          VDD tap (um)             Strap   VSS tap (um)             Strap
=============  =======================  ======  =======================  ======
W/6, 3H/4      434.18, 1,312.605        4       449.18, 1,312.605        4
W/2, 3H/4      1,297.38, 1,312.605      12      1,312.38, 1,312.605      12
5W/6, 3H/4     2,160.58, 1,312.605      20      2,175.58, 1,312.605      20
W/4, H/4       649.98, 437.535          6       664.98, 437.535          6
3W/4, H/4      1,944.78, 437.535        18      1,959.78, 437.535        18
=============  =======================  ======  =======================  ======

The specification limits the static drop to 1.6% of the supply at virus power, and to 2% at 1.25 times that power.
The limit holds from the chip's supply to the block's cells. Drops in series add, so in a hierarchy the limit is
shared between the levels. The block's share is what the sign-off's IR check measures from the taps inward, and the
chip's grid up to the taps may use only the rest.

=====================================================  ========================  ========================
Figure                                                 Run S11 (release 1.3)     Run S10 (release 1.2)
=====================================================  ========================  ========================
Power, virus workload over its load window             66.0 mW (9.97 mW in the   68.0 mW (11.28 mW in the
                                                       clock trees)              clock trees)
Worst static drop, VDD                                 5.38 mV, 0.45%            5.48 mV, 0.46%
Worst static drop, VSS                                 5.88 mV, 0.49%            6.10 mV, 0.51%
Left to the chip at virus power (1.6% less the block)  13.3 mV (19.2 less 5.9)   13.1 mV (19.2 less 6.1)
Left to the chip at 1.25 times (2% less the block)     16.7 mV (24.0 less 7.3)   16.4 mV (24.0 less 7.6)
=====================================================  ========================  ========================

The power and the drops are those of the sign-off's power and IR checks. The IR analysis of each rail takes the
whole 66.0 mW and feeds the rail at its five taps, and the drop at 1.25 times the power is that of the IR map. The
2.0 mW less than in 1.2 come from the clock trees (1.31 mW) and from the logic with its repair and hold cells
(1.16 mW in the combinational group), against 0.45 mW more in the flops, whose data edges are slower on nets with
fewer repeaters.

The power at the stream load is that of our own script (``make stream-power``) on the routed netlist, over the whole
``stream`` run and over the stretch in which pixels flow continuously (207,078 to 391,399 ns), at the typical corner
with the typical parasitics. The same script gives the virus run's load window (``make virus-power``):

=================================================  ===============  ===============  ===============  ===============
Workload                                           1.3 (S11's       1.2 (S10's       1.1 (run S7,     1.0 (run S3's
                                                   layout, mW)      layout, mW)      mW)              layout, mW)
=================================================  ===============  ===============  ===============  ===============
stream, pixels flowing                             46.8             48.7             47.9             48.8
stream, whole run                                  38.8             40.5             39.9             40.5
virus, load window                                 54.8             -                56.1             56.9
=================================================  ===============  ===============  ===============  ===============

The 1.2 figures were measured on S10's build folder, and the 1.3 figures on a build of commit ``0f2111a``'s flow whose
final DEF equals S11's. The virus window was not measured on 1.2's layout.

The sign-off command's power check reads the same virus activity about 20% higher (66.0 against 54.8 mW on 1.3's
layout, 67.3 against 56.1 mW on 1.1's). Its engine is OpenROAD's power report, and on 1.0's inputs the two differ only in the scan
flops' internal power (31.2 against 19.8 mW on the virus window). In the kit's Liberty each pin of the scan flops has
internal power groups under ``when`` conditions and one more group without a condition. Our script uses that last
group only for the states that no condition covers. Sign-off's engine adds it at full weight on every input pin, on
top of the conditioned groups, and on the output it gives it a third of the transitions, although it holds the
``SCE`` values, about twice the ``!SCE`` ones. The clock pins carry 8.9 mW of the 11.3 mW excess. We confirmed this
on three flops with the engine's own per-group figures and the Liberty tables worked by hand, and given a Liberty copy
that it can only read as stated, the engine gave 19.9 mW in the flops and 56.7 mW in all on sign-off's activity of
run S3 (run record Scan-flop internal power in sign-off's power engine). The sign-off figure, and the IR drop computed
from it, are therefore about 20% high and on the cautious side.

The hot spots lie over the apply datapath in the south of the spine, as in 1.1 and 1.2, 380 to 740 um from the
nearest tap (the hot spots that ``make ir-map`` took from S11's sign-off folder). The block's own drop scales with its load, so
the chip may count on it at the virus load only when its TopMetal2 straps land on all ten taps.

Clocks
------

===========  ====================  ==================  ==============  ===========================  =============
Clock        Pin                   Functional period   Shift period    Sinks                        Pin load
===========  ====================  ==================  ==============  ===========================  =============
``clk_pix``  north, x 1,368.96     7.5 ns (133 MHz)    40 ns (25 MHz)  8,126 flops and 15 SRAMs     107.2 fF
``clk_fab``  west, y 672.84        8.0 ns (125 MHz)    40 ns (25 MHz)  274 flops                    24.7 fF
===========  ====================  ==================  ==============  ===========================  =============

The pin loads are the capacitance of the clock pins in the slow corner's Liberty (release 1.2: 12.3 and 24.3 fF,
release 1.1: 85.8 and 16.8 fF). Each is the wire from the pin to the root buffer of its tree and that buffer's input.
In 1.3 the tree builder put the ``clk_pix`` root buffer near the core centre, at (1,267.4, 973.4) um, so the pin
drives 879 um of net (30 um in 1.2, 672 um in 1.1), and the chip's clock driver sees about nine times 1.2's load. The
``clk_fab`` root buffer stands 141 um from its pin (126 um in 1.2). The two clocks are asynchronous to each other
and no data passes between them. Both trees are built and balanced inside the block, so the chip's tree ends at one
pin per clock and takes the block's insertion delay as the latency of that pin.

The latencies below run from the edge at the pin to every flop and SRAM clock pin of the clock, the late arrival
without derates, on extracted wires, with the constraints' ``sg13g2_buf_4`` driving the pin. The minimum and maximum
are those of ``make clock-report`` on the final database of run S11 and its SPEF, one timing session a corner, and the
mean was computed over the 8,141 and 274 clock pins in the same way (``scripts/clock_sinks.tcl``).

========  ===========================  =========  =========  ===========================  =========  =========
Corner    ``clk_pix`` min .. max (ns)  Mean (ns)  Skew (ps)  ``clk_fab`` min .. max (ns)  Mean (ns)  Skew (ps)
========  ===========================  =========  =========  ===========================  =========  =========
slow      1.787 .. 2.167               2.049      380        1.208 .. 1.274               1.249      66
typical   1.085 .. 1.317               1.252      232        0.747 .. 0.788               0.771      42
fast      0.686 .. 0.858               0.796      171        0.484 .. 0.510               0.499      26
========  ===========================  =========  =========  ===========================  =========  =========

The specification's 0.6 ns of skew and 3.0 ns of insertion delay for ``clk_pix`` hold at every corner, and so does
the clock report's limit of 0.15 ns of skew for ``clk_fab``. The earliest ``clk_pix`` pins are the SRAM clock pins,
which the tree serves 0.17 ns ahead of the earliest flops at the slow corner (1.787 against 1.961 ns). Against
release 1.2 the ``clk_pix`` tree is about 0.11 ns earlier on the mean (1.2: 1.894 .. 2.273 ns at the slow corner, mean
2.160 ns), and against 1.1 about 0.15 ns later (1.627 .. 1.997 ns, mean 1.902 ns).

The fabric tree serves two groups at opposite edges of the die. Its root buffer stands near the ``clk_fab`` pin, a
trunk runs from there to the core centre, and from the centre one branch runs 1.2 mm west to stage 1 and one 1.3 mm
east to stage 2. The two flops of the ``clk_fab`` reset synchronizer stand near the centre and are the earliest
sinks. At the slow corner stage 1 sees the edge at 1.221 .. 1.259 ns and stage 2 at 1.247 .. 1.274 ns, so the two
banks lie within 53 ps of each other. In 1.1 the tree served both banks beside the east pins (0.868 .. 0.882 ns at
the slow corner, mean 0.876 ns), so it is now about 0.37 ns later on the mean, as in 1.2 (1.241 ns).

The port budgets count from the register nearest the mean arrival. They hold as written when the chip's registers
at the interface see the edge together with that register, that is, when the chip's tree delivers the edge to the
block's pin about one mean latency (2.049 ns for ``clk_pix`` and 1.249 ns for ``clk_fab`` at the slow corner) ahead
of those registers.

The Liberty models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the chip's tree
builder reads at its own slew. At zero input slew they give 1.585 .. 1.964 ns (slow), 0.975 .. 1.208 ns (typical)
and 0.628 .. 0.799 ns (fast) for ``clk_pix`` on the rising edge, and 1.143 .. 1.208, 0.710 .. 0.751 and
0.463 .. 0.490 ns for ``clk_fab``. They lie 0.06 to 0.20 ns below the layout's figures for ``clk_pix`` and 0.02 to
0.07 ns for ``clk_fab``: the constraints place an ``sg13g2_buf_4`` at the pin, which the model leaves to the chip,
and that buffer now drives the 107 fF of the ``clk_pix`` pin net, which the model counts as the pin's load.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer clocked by their
own domain, so their release need not be timed to the clock. No order is required between them. A reset of one
domain leaves the other running, and SRAM contents survive a reset. The behaviour in reset is that of the
Gypsophila-CCM interface, section Resets:

=============  ===========  ============================================  ==========================================
Reset          Domain       While low                                     After release
=============  ===========  ============================================  ==========================================
``rst_pix_n``  ``clk_pix``  ``s_axis_tready`` and ``m_axis_tvalid`` at    with P0 the first edge that samples the
                            0, pixels in flight dropped, register sets    pin high, ``s_axis_tready`` rises after
                            at reset values, grid invalid, no refit       P2 and the first beat is taken at P3
``rst_fab_n``  ``clk_fab``  ``cross_out`` at 0                            with F0 defined alike, the word at F2 is
                                                                          the first taken and is on ``cross_out``
                                                                          at F4
=============  ===========  ============================================  ==========================================

In functional mode each reset has one period of its own domain (7.5 ns from ``rst_pix_n``, 8.0 ns from
``rst_fab_n``) to reach its synchronizer, and removal is not timed from the port. With ``test_mode`` at 1 the
synchronizers are bypassed and each port drives the flop resets of its domain directly. In shift that path is
bounded by 20 ns, half the shift period, and the tester must change a reset only away from the shift edges.

Test mode
---------

=========  ===========  =============  ===========================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ===========================================
func       0            0              ``clk_pix`` 7.5 ns, ``clk_fab`` 8.0 ns
shift      1            1              both 40 ns (25 MHz)
=========  ===========  =============  ===========================================

Every flop is on one of nine chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``. The lengths are those
of the chain report of run S11, the same as in releases 1.0 to 1.2:

=====  ===========  =======
Chain  Clock        Flops
=====  ===========  =======
0      ``clk_pix``  1,015
1      ``clk_pix``  1,016
2      ``clk_pix``  1,016
3      ``clk_pix``  1,016
4      ``clk_pix``  1,015
5      ``clk_pix``  1,016
6      ``clk_pix``  1,016
7      ``clk_pix``  1,016
8      ``clk_fab``  274
=====  ===========  =======

The chains were stitched by location after the first global placement: the ``clk_pix`` flops are cut from west to
east into eight strips of equal count, one chain a strip. The ninth chain holds the 272 crossing flops and the two
flops of the ``clk_fab`` synchronizer. Each chain is ordered again once the clock tree is built, along the tree, so
that consecutive flops share a leaf of the tree (6,827 of the 8,391 links). The walk starts from the chain's
``scan_in`` pin on the north edge, and the chain's last flop stands 529 to 2,112 um from its ``scan_out`` pin on the
south edge, with the net between them buffered inside the block. No chain ends on a stage of a synchronizer.

Since the banks moved apart, chain 8 crosses the core three times. From ``scan_in[8]`` it runs to the second flop of
the synchronizer near the core centre, through the 136 flops of stage 2 at the east edge, back to the first flop of
the synchronizer, and through the 136 flops of stage 1 at the west edge. It ends on ``u_crossing.stage1[2]``,
1,792 um from ``scan_out[8]``. The three links between the centre and the edges are 1.16 to 1.22 mm long. In 1.1 the
whole chain stood near the east pins.

Each chain stays inside one clock domain, as the specification plans, so the block needs no lockup latch and has
none. A chip that joins the ``clk_fab`` chain to a ``clk_pix`` chain needs one between them. The netlist holds the
stitched chains in their order.

At stitching ``scan_en`` reached 8,442 enable pins through a tree of 1,547 buffers and inverters in 15 levels. It is
timed in shift only, where the chip has 10 ns of the 40 ns period before the pin and the tree has the rest.

Port budgets
------------

Each input delay is the time that the chip takes before the pin, and each output delay the time that it needs after
the pin, both from the clock at the block's mean arrival. Every minimum delay is 0. Both modes assume an
``sg13g2_buf_4`` driving every input and 20 fF on every output, with 0.25 ns of setup and 0.05 ns of hold
uncertainty and derates of 0.95 and 1.05. The figures are those of ``constraints/ccm_func.sdc`` and
``constraints/ccm_shift.sdc``.

===============  ======================================  ===========  =============  =============
Interface        Ports                                   Clock        func (ns)      shift (ns)
===============  ======================================  ===========  =============  =============
pixel in         ``s_axis_tdata``, ``tvalid``,           ``clk_pix``  in 3.0         in 10.0
                 ``tlast``, ``tuser``
                 ``s_axis_tready``                       ``clk_pix``  out 3.0        out 10.0
pixel out        ``m_axis_tdata``, ``tvalid``,           ``clk_pix``  out 3.4        out 10.0
                 ``tlast``, ``tuser``
                 ``m_axis_tready``                       ``clk_pix``  in 3.4         in 10.0
crossing         ``cross_in``                            ``clk_fab``  in 4.0         in 10.0
                 ``cross_out``                           ``clk_fab``  out 3.6        out 10.0
scan 0 to 7      ``scan_in[7:0]``, ``scan_out[7:0]``     ``clk_pix``  1.875 each     10.0 each
scan 8           ``scan_in[8]``, ``scan_out[8]``         ``clk_fab``  2.0 each       10.0 each
resets           ``rst_pix_n``, ``rst_fab_n``            none         7.5, 8.0 max   20.0 max
test pins        ``scan_en``, ``test_mode``              none         held at 0      held at 1
===============  ======================================  ===========  =============  =============

The scan ports keep a quarter of the period in functional mode too, as they have in shift, because the scan flops
check their scan inputs in every mode.

Crossing bus at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank stands in a region 90 um deep and 193 um high, 20 um off its core edge and centred on its pins. The
figures below are those of ``make crossing-report`` on the routed layouts, with the wire measured along the route
from each pin to its flop:

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (run S9)        Release 1.3 (run S11)
==========================================  ==========================  ==========================
Stage 1, farthest from the west core edge   110 um                      110 um
Stage 2, farthest from the east core edge   110 um                      110 um
``cross_in`` to stage 1, longest wire       224 um, up to 2 buffers     206 um, up to 4 buffers
Stage 2 to ``cross_out``, longest wire      141 um, up to 2 buffers     125 um, up to 1 buffer
Stage 1 to stage 2, longest wire            2,556 um, up to 8 buffers   2,550 um, up to 5 buffers
==========================================  ==========================  ==========================

In release 1.1 (run S7) both banks stood near the east pins, and the worst paths from the pins ran 2,016 and 808 um.
The long run lies between the two stages, inside the block, where it has a whole ``clk_fab`` period. The script
follows that link only through buffers, so its row covers 68 bits of 1.2 and 57 of 1.3, the others passing through
inverters or a scan branch.

The hand-off Liberty gives the bus the timing below, at zero clock and data slew and with each output loaded by its
pin capacitance and the constraints' 20 fF. Setup and hold are taken against the ``clk_fab`` edge at the pin. Each
figure is the worst of rise and fall and the largest (for clock to output, the smallest and the largest) over the
136 bits, with its bit. The 1.2 figures were read from S9's models with the same script.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (run S9)        Release 1.3 (run S11)
==========================================  ==========================  ==========================
``cross_in`` setup, slow                    -0.087 ns (bit 85)          -0.141 ns (bit 106)
``cross_in`` setup, fast                    -0.058 ns (bit 5)           -0.053 ns (bit 106)
``cross_in`` hold, slow                     0.724 ns (bit 51)           0.739 ns (bit 88)
``cross_in`` hold, fast                     0.303 ns (bit 72)           0.289 ns (bit 13)
``cross_out`` clock to output, slow         1.749 ns (bit 60) to        1.757 ns (bit 85) to
                                            2.046 ns (bit 105)          1.947 ns (bit 68)
``cross_out`` clock to output, fast         0.723 ns (bit 45) to        0.706 ns (bit 85) to
                                            0.827 ns (bit 105)          0.772 ns (bit 31)
==========================================  ==========================  ==========================

In release 1.1 (S7's models) the input's setup at the pin was 2.043 ns and its hold -0.038 ns at the fast corner,
since every bit ran 1.6 to 1.8 mm inside the block before its first flop.

Since 1.2 the input reaches its flop within about 0.2 mm. The data path from the pin is shorter than the clock path
to stage 1 (1.22 to 1.26 ns at the slow corner), so the models give a negative setup and a positive hold. The chip
must hold the bus steady up to 0.74 ns after the edge at the pin at the slow corner, and up to 0.29 ns at the fast
one.

A chip whose launching registers see the edge one mean latency after the block's pin (1.249 ns at the slow corner,
0.499 ns at the fast), as the port budgets assume, changes the bus only after that window has closed. A chip that
launches ``cross_in`` from a register clocked by the edge at the pin itself must add hold delay of up to 0.74 ns.
Inside the block the constraints' zero minimum input delay keeps the ``cross_in`` bits among the worst hold paths at
the fast corner (+0.123 ns, ``cross_in[63]`` to its stage-1 flop, against +0.101 ns over the whole block).

Stage 2 drives each ``cross_out`` pin over at most 125 um, so the clock-to-output spread over the bus is 0.19 ns at
the slow corner (0.30 ns in 1.2, 0.68 ns in 1.1). Most of the delay is the fabric clock's insertion to stage 2.

Views
-----

``make handoff`` checks the views and copies them, all written from the final database, into one folder
(``build/handoff/ccm-1.3``) with a manifest.

=======================================  =========================================================  ==================
File                                     Content                                                    Step at the chip
=======================================  =========================================================  ==================
``ccm.gds``                              the DEF merged with the cells' and SRAMs' drawn layouts,   GDS merge
                                         text labels on the 377 signal pins
``ccm.lef``                              abstract with VDD and VSS on the TopMetal1 straps,          floorplan, routing
                                         obstruction on Metal1 to Metal5 and round the straps
``ccm_slow.lib``, ``ccm_typ.lib``,       timing model of the functional mode at 1.08 V 125 C,       chip timing
``ccm_fast.lib``                         1.20 V 25 C and 1.32 V -40 C (SRAMs at -55 C)
``ccm_shift_slow.lib``,                  timing model of the shift mode at 1.08 V 125 C and         chip timing
``ccm_shift_fast.lib``                   1.32 V -40 C, library names of their own                   in shift
``ccm.v``                                routed netlist without fill cells, chains stitched         LVS, simulation,
                                                                                                    flat timing
``ccm_slow.spef``, ``ccm_typ.spef``,     extracted parasitics, capacitance scaled by the unit       flat timing
``ccm_fast.spef``                        (``*C_UNIT`` 1.12, 1.0 and 0.88 PF)
``ccm_func.sdc``, ``ccm_shift.sdc``      each mode's constraints as read on the final layout,       flat timing
                                         port budgets bound to the register nearest the mean
``ir_VDD.png``, ``ir_VSS.png``,          IR maps and hot spots of the sign-off run (run S11)        power review
``hotspots.csv``
``manifest.txt``                         checksums, tool versions, the sign-off verdict and         release
                                         whether the DEF, GDS and synthesized netlist that it
                                         judged are those of the hand-off
=======================================  =========================================================  ==================

``make liberty-check`` compares each Liberty model with the timer's own port timing of the routed block (setup and
hold of each input, clock-to-output minimum and maximum of each output), with a tolerance of 20 ps and 2%. The shift
models are written and checked the same way, from ``ccm_shift.sdc`` without its driving cells, one session a corner.
It was run on the views of run S11 and passed for every model:

==============  ===============  ======  ===========================================
Model           Values compared  Faults  Largest difference
==============  ===============  ======  ===========================================
func, slow      1,482            0       5.3 ps, ``scan_out`` clock-to-output maximum
func, typical   1,482            0       3.2 ps, ``scan_out`` clock-to-output maximum
func, fast      1,482            0       2.1 ps, ``scan_out`` clock-to-output maximum
shift, slow     1,483            0       5.3 ps, ``scan_out`` clock-to-output maximum
shift, fast     1,483            0       2.1 ps, ``scan_out`` clock-to-output maximum
==============  ===============  ======  ===========================================

The eight clock pin groups (minimum pulse width, minimum period and clock tree paths of each clock) are not
compared. The models follow three conventions that the chip must keep in mind:

- They carry no clock uncertainty, so the chip adds its own.
- The resets appear as ``setup_rising`` arcs to their own clock, which time the release like a recovery check, in
  place of the constraints' max-delay budget, which Liberty can't express.
- Output arcs are timed without the derates, because the chip derates them as its own cell delays. The input checks
  keep the derates.

``scan_en`` and ``test_mode`` have no arcs, because each mode holds both at a constant, 0 in the functional mode and 1
in shift. ``s_axis_tlast`` has none either, because the block does not read it. The shift models hold no clock
period, so the chip's own shift constraints give the 40 ns. Their arcs equal the functional ones within a fraction of
a picosecond, except the resets: with the synchronizers bypassed, ``rst_pix_n`` and ``rst_fab_n`` reach the flops
directly, and the shift models time them into the flops themselves, ``rst_pix_n`` on both edges (one arc more than
the functional model).

Fill and density
----------------

The block is handed over without metal or active fill. Its rows hold plain filler cells (``sg13g2_fill_*``), which
carry only the supply rails. The kit's density rules, run once on the release GDS (run D3, in the run record The
kit's whole DRC deck and its density rules), give these densities over the block's outline:

==========  ==========  ===============  =================================================================
Layer       Density     Kit's bounds     Markers on the block alone
==========  ==========  ===============  =================================================================
Activ       32.54%      35% to 55%       global minimum (AFil.g); every 800 um window at 25% or more
GatPoly     24.79%      at least 15%     none
Metal1      25.39%      35% to 60%       global minimum (M1.j), 10 windows under 25% (M1Fil.h)
Metal2      14.68%      35% to 60%       global minimum (M2.j), 22 windows under 25% (M2Fil.h)
Metal3      18.47%      35% to 60%       global minimum (M3.j), 20 windows under 25% (M3Fil.h)
Metal4      17.95%      35% to 60%       global minimum (M4.j), 20 windows under 25% (M4Fil.h)
Metal5      15.26%      35% to 60%       global minimum (M5.j), 24 windows under 25% (M5Fil.h)
TopMetal1   17.56%      25% to 70%       global minimum (TM1.c)
TopMetal2   0.00%       25% to 70%       global minimum (TM2.c); the layer is the chip's
==========  ==========  ===============  =================================================================

No maximum-density rule has a marker, over the block or in any 800 um window. The chip's fill must therefore:

- bring Activ to at least 35% and each of Metal1 to Metal5 to at least 35% over the chip, TopMetal1 and TopMetal2 to
  at least 25%, and each of Metal1 to Metal5 to at least 25% in every 800 um window that overlaps the block,
  while no layer passes its maximum (Activ 55%, Metal1 to Metal5 60%, TopMetal1 and TopMetal2 70%)
- keep the kit's fill spacing to every shape of the block, the supply straps and pins included, and go in after the
  chip's own routing over the block on TopMetal2
- stay out of the 15 SRAM outlines on the layers that the macros use (Activ, GatPoly, Metal1 to Metal4). The kit's
  macros are black boxes to the deck (their pins and the spacing to their metal are checked, not their inside), so
  fill inside them could not be checked. Metal5 and TopMetal1 over the macros carry the block's straps and may take
  fill around them.

The block's density was measured on the block alone. The chip's density check over the filled chip is the one that
counts.

DRC deck
--------

The release sign-off (run S11) ran the kit's main DRC rules with no marker. The kit's whole deck, main rules, extra
rules and density, was run once on the same GDS (run D3, 68 minutes): the 862 rules of the main and extra decks gave
no marker, and the density rules gave only the minimum-density markers above. The deck takes the SRAM macros as
black boxes.

Limits
------

These are known and not covered by the sign-off of the block:

- The Liberty check compares the models at one point of their tables, at zero clock and input slew and at the load
  of each output's own net with its 20 fF.
- No capture mode is constrained. With ``scan_en`` at 0 and ``test_mode`` at 1 the block is timed by neither mode.
- The obstruction on Metal1 to Metal5 covers the whole outline, signal pins included, so the pins can be reached
  only from outside the die edge.
- The TopMetal1 obstruction abuts the supply pins with no spacing gap.
- A parent routing onto the signal pins, and TopMetal2 straps landing on the taps, were not tried.
- The corner SPEF files differ only in ``*C_UNIT``. Resistance is the same in all three, and a reader must honour the
  fractional unit to see the corner's capacitance.
- The GDS carries no text label for VDD or VSS.
- No scan description apart from the netlist is handed off.
- The clock skew of ``clk_pix`` at the slow corner is 380 ps against the specification's 0.6 ns (379 ps in release
  1.2, 370 ps in 1.1, 543 ps in 1.0). The earliest pins are the SRAM clock pins, which the tree serves ahead of the
  flops.
- The ``clk_pix`` pin drives 879 um of net to the tree's root buffer near the core centre, 107 fF in the Liberty
  models, against 12 fF in release 1.2. The chip's clock driver must be sized for it.
- The ``cross_in`` pins carry a positive hold of up to 0.74 ns at the slow corner, which a chip without a balanced
  ``clk_fab`` tree must meet with its own delay.
