Gypsophila-CCM integration notes
================================

The block ``ccm`` goes into the chip as one hard macro. It carries its own clock trees, reset synchronizers, scan
chains and power grid up to TopMetal1. The chip joins it at 377 signal pins on the die edge and at ten supply taps on
its TopMetal1 straps, and routes over it on TopMetal2. These notes describe release 1.6. It is one layout, built by
the flow for the 150 MHz speed grade (``clk_pix`` at 6.666 ns) and judged twice by the release sign-off run S21
(``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` in a clean checkout of ``0038ced``). The first judgement uses
``signoff/ccm.toml`` at the specification's 133 MHz, the second ``signoff/ccm_150.toml`` at 150 MHz, whose limits
differ only in the ``clk_pix`` period. Run S19, the same command in a clean checkout of ``63f5281``, built the layout
first. The two commits differ only in the sign-off record and the slack correlation check with its self-test, so the
flow is the same. The layout figures below are S19's, read with the project's own checks on the final DEF and GDS that
S19 built.

Release 1.6 changes the RTL and the layout flow:

- A refit now ends with the grid write of its last result. The solver's ``refit_busy`` falls as the smoother's
  ``grid_pending`` rises, so the swap, the bank check and the request drop see one end (commit ``3a8af75``).
- On the global routes setup is repaired again after the power recovery, and both setup repairs there aim at
  0.20 ns. The routed repair keeps rounds of small gain, and the ECO stage undoes a repair that ends below zero and
  below where it began (Gypsophila-CCM physical design notes, sections Routing and ECO).

The constraints, the floorplan, the macros, the pins, the grid, the taps and the clock tree settings are those of
release 1.5, and so is the rest of the specification (``clk_fab`` at 8 ns, shift at 40 ns, the port budgets, the
uncertainties and the outline). The new netlist and the new repairs gave a new placement, new clock trees and new
routing, and with them every figure below that depends on them.

Each clock tree is driven from a buffer at its clock pin, so the clock pins load 10 to 12 fF (section Clocks). The
grade's constraints (``constraints/ccm_func_150.sdc``) set the pixel period to 6.666 ns and read the specification's
``constraints/ccm_func.sdc``, where it defaults to 7.5 ns. The hand-off carries a set of Liberty models for each
grade (section Views). The two ``clk_fab`` banks of the crossing bus stand where release 1.2 put them, stage 1 in a
region at the west core edge beside the ``cross_in`` pins and stage 2 at the east edge beside the ``cross_out``
pins.

The outline, the pins, the straps and the taps are those of releases 1.0 to 1.5. S19's final DEF was compared with
S15's by the SHA-256 of each part. The ``UNITS``, ``DIEAREA``, ``ROW`` and ``TRACKS`` lines and the whole ``PINS``
(377 pins) and ``SPECIALNETS`` sections are identical, and so are the ten supply taps that the flow writes for the
sign-off (sections Pins and Power). S19's LEF differs from S15's only in the antenna figures of the signal pins, which
come from the block's routing, so the chip must take its antenna check from the 1.6 abstract. The Liberty models
differ from 1.5's in the clock insertion, the clock pin loads and the arcs of the ports (sections Clocks and Crossing
bus at the pins).

Outline
-------

The coordinates below are those of the block placed in R0, with the origin at its south-west corner. The LEF
(``FOREIGN ccm 0 0``), the DEF and the GDS share that origin and the same extent.

=============  =====================================================================
Item           Release 1.6 (run S19)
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
coordinate along the edge of the first and last pin centre, derived from the DEF of run S19.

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
``cross_in[k]``. The LEF pins were compared with the DEF pins by shape and layer on the layouts of 1.1 and 1.5, and
all 377 are equal. Neither the DEF pins nor the LEF pin shapes changed in 1.6.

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

Each rail is fed at five taps where the chip's TopMetal2 straps land. The tap points are x = W/6, W/2 and 5W/6 on y =
3H/4, and x = W/4 and 3W/4 on y = H/4, with W and H those of the die, and each tap sits on the centre line of the
rail's strap nearest its point. The sign-off's IR analysis feeds the rails at these ten taps and nowhere else, so the
chip's TopMetal2 straps must land on them for the block's drop to hold. From the layout of run S19, the same points
as in S15, in die coordinates:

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

=====================================================  ========================  ========================  ==========================
Figure                                                 Run S19, 133 MHz          Run S19, 150 MHz          Run S15 (release 1.5),
                                                                                                           133 / 150 MHz
=====================================================  ========================  ========================  ==========================
Power, virus workload over its load window             67.3 mW (9.66 mW in the   74.4 mW (10.80 mW in the  65.9 / 72.9 mW (9.40 /
                                                       clock trees)              clock trees)              10.50 mW in the clock
                                                                                                           trees)
Worst static drop, VDD                                 5.98 mV, 0.50%            6.67 mV, 0.56%            5.55 / 6.19 mV
Worst static drop, VSS                                 6.42 mV, 0.54%            7.15 mV, 0.60%            5.95 / 6.63 mV
Left to the chip at virus power (1.6% less the block)  12.8 mV (19.2 less 6.4)   12.0 mV (19.2 less 7.2)   13.3 / 12.6 mV
Left to the chip at 1.25 times (2% less the block)     16.0 mV (24.0 less 8.0)   15.1 mV (24.0 less 8.9)   16.6 / 15.7 mV
=====================================================  ========================  ========================  ==========================

The power and the drops are those of the sign-off's power and IR checks, run once for each grade on the same files.
The IR analysis of each rail takes the grade's whole power and feeds the rail at its five taps. The IR map
(``make ir-map`` for 133 MHz, ``make ir-map-150`` for 150 MHz) gives the drop at 1.25 times the power as 1.25 times
the sign-off drop. On S19's build only the 150 MHz map was made, so the 133 MHz figure was worked out from the
sign-off drop in the same way. A chip that runs the block at 150 MHz must budget its grid with the 150 MHz column. At
133 MHz the block draws 1.34 mW more than 1.5's, 0.26 mW more in the clock trees and 0.99 mW more in the
combinational group (22.24 against 21.24 mW), with the flops nearly unchanged (34.09 against 34.00 mW). The worst
VSS drop is 0.47 mV higher than 1.5's at 133 MHz and 0.52 mV higher at 150 MHz, so the chip has 0.5 and 0.6 mV less
of the budget. At 150 MHz the same activity runs in a window 11% shorter, so the power rises by 7.1 mW, about in step
with the clock.

Our own script (``make stream-power``) gives the power at the stream load on the routed netlist, over the whole
``stream`` run and over the stretch in which pixels flow continuously (207,078 to 391,399 ns), at the typical corner
with the typical parasitics. The same script gives the virus run's load window (``make virus-power``). It was not run
on 1.6's layout, so the table holds release 1.5's and 1.4's figures, not re-measured on 1.6:

=================================================  ==================  ==================
Workload                                           1.5 (S15's build,   1.4 (S14's build,
                                                   mW)                 mW)
=================================================  ==================  ==================
stream, pixels flowing                             46.8                47.3
stream, whole run                                  38.7                39.1
virus, load window                                 54.8                55.4
=================================================  ==================  ==================

The 1.5 figures were measured on a copy of S15's build folder after its sign-off and the 1.4 figures on S14's build
folder, both at 133 MHz (``make stream-power virus-power``). Neither was measured at 150 MHz.

The sign-off command's power check reads the same virus activity about 20% higher (65.9 against 54.8 mW on 1.5's layout,
66.5 against 55.4 mW on 1.4's). Its engine is OpenROAD's power report, and on 1.0's inputs the two differ only in the
scan flops' internal power (31.2 against 19.8 mW on the virus window). In the kit's Liberty each pin of the scan flops
has internal power groups under ``when`` conditions and one more group without a condition. Our script uses that last
group only for the states that no condition covers. Sign-off's engine adds it at full weight on every input pin, on top
of the conditioned groups, and on the output it gives it a third of the transitions, although it holds the ``SCE``
values, about twice the ``!SCE`` ones. The clock pins carry 8.9 mW of the 11.3 mW excess. This was confirmed on three
flops with the engine's own per-group figures and the Liberty tables worked through for those flops, and given a Liberty
copy that it can only read as stated, the engine gave 19.9 mW in the flops and 56.7 mW in all on sign-off's activity of
run S3 (run record Scan-flop internal power in sign-off's power engine). The sign-off figure, and the IR drop computed
from it, are therefore about 20% high and on the cautious side.

In 1.6 the worst hot spots lie over the apply datapath in the south of the spine, as in earlier releases, and the six
of each rail lie 479 to 749 um from the nearest tap (the hot spots that ``make ir-map-150`` took from S19's 150 MHz
sign-off folder). The block's own drop scales with its load, so the chip may count on it at the virus load only when
its TopMetal2 straps land on all ten taps.

Clocks
------

===========  ====================  ============================  ==============  ===========================
Clock        Pin                   Functional period             Shift period    Sinks
===========  ====================  ============================  ==============  ===========================
``clk_pix``  north, x 1,368.96     7.5 ns (133 MHz), 6.666 ns    40 ns (25 MHz)  8,126 flops and 15 SRAMs
                                   (150 MHz) in the grade
``clk_fab``  west, y 672.84        8.0 ns (125 MHz) in both      40 ns (25 MHz)  274 flops
===========  ====================  ============================  ==============  ===========================

Each clock port drives an ``sg13g2_buf_8`` placed at its pin, and that buffer drives a second ``sg13g2_buf_8``, the
root buffer, at the mean position of the clock's sinks. The tree builder starts from the root buffer's output. The
clock tree stage of S19 placed them here:

===========  ========================  ========================  ========================
Clock        Pin buffer (um)           Root buffer (um)          Root buffer in 1.5 (um)
===========  ========================  ========================  ========================
``clk_pix``  (1,369.0, 1,731.2)        (1,461.9, 1,027.1)        (1,452.3, 1,008.4)
``clk_fab``  (17.6, 672.8)             (1,304.9, 615.6)          (1,304.0, 615.0)
===========  ========================  ========================  ========================

The pin buffers stand where they stood in 1.4 and 1.5, and each root buffer follows the mean position of its clock's
sinks in the new placement. The chip's clock driver sees only the short net to the pin buffer and that buffer's input.
The pin buffer exists because in 1.3 the pin drove 879 um of net to the tree builder's root near the core centre
(107.2 fF at the slow corner). The pin loads below are the capacitance of the clock pins in each model as
``make liberty-check`` prints it. The 150 MHz and shift models give the same figures as the 133 MHz model of their
corner. The 1.6 figures are those of S19's models and the 1.5 figures those of S15's.

========  ====================  ====================  ====================  ====================
Corner    ``clk_pix``, 1.6      ``clk_fab``, 1.6      ``clk_pix``, 1.5      ``clk_fab``, 1.5
========  ====================  ====================  ====================  ====================
slow      10.2 fF               11.7 fF               10.7 fF               11.1 fF
typical   10.5 fF               11.8 fF               10.9 fF               11.3 fF
fast      11.0 fF               12.1 fF               11.3 fF               11.7 fF
========  ====================  ====================  ====================  ====================

The two clocks are asynchronous to each other and no data passes between them. Either clock may stop while the
other runs, and the pixel path resumes when ``clk_pix`` starts again. Both trees are built and balanced inside the
block, so the chip's tree ends at one pin per clock and takes the block's insertion delay as the latency of that
pin.

The latencies below run from the edge at the pin to every flop and SRAM clock pin of the clock, the late arrival
without derates, on extracted wires, with the constraints' ``sg13g2_buf_4`` driving the pin. The minimum, maximum and
skew are those of ``make clock-report`` on the final database of run S19 and its SPEF, one timing session a corner.
The mean is that of the 8,141 and 274 clock pins in the sink tables of ``scripts/clock_sinks.tcl`` (written by
``make clock-causes`` for ``clk_pix`` and by the same script for ``clk_fab``). S15's figures stand in brackets.

========  ======================  =============  =========  ======================  =============  =========
Corner    ``clk_pix`` (ns)        Mean (ns)      Skew (ps)  ``clk_fab`` (ns)        Mean (ns)      Skew (ps)
========  ======================  =============  =========  ======================  =============  =========
slow      1.651 .. 2.009          1.891 (1.951)  359 (360)  1.136 .. 1.211          1.196 (1.272)  76 (69)
typical   1.001 .. 1.262          1.164 (1.202)  262 (244)  0.689 .. 0.760          0.749 (0.808)  71 (74)
fast      0.632 .. 0.832          0.744 (0.776)  200 (176)  0.442 .. 0.510          0.502 (0.545)  68 (74)
========  ======================  =============  =========  ======================  =============  =========

The specification's 0.6 ns of skew and 3.0 ns of insertion delay for ``clk_pix`` hold at every corner, and so does
the clock report's limit of 0.15 ns of skew for ``clk_fab``. Against release 1.5 the ``clk_pix`` tree is about
0.06 ns earlier on the mean at the slow corner, and its first and last sinks about 0.01 ns earlier. Its skew is 1 ps
narrower at the slow corner and wider at the typical and fast ones. The earliest ``clk_pix`` pins are still the SRAM
clock pins, which the tree serves 0.12 ns ahead of the earliest flops at the slow corner (1.651 against 1.767 ns,
and 1.660 against 1.841 ns in 1.5).

The fabric tree serves two groups at opposite edges of the die. Its pin buffer at the ``clk_fab`` pin drives a trunk
to the root buffer near the core centre, and from the centre one branch runs 1.2 to 1.3 mm west to stage 1 and one of
about the same length east to stage 2. The two flops of the ``clk_fab`` reset synchronizer stand near the centre and
are the earliest sinks. At the slow corner stage 1 sees the edge at 1.186 .. 1.211 ns and stage 2 at
1.182 .. 1.206 ns, so the two banks lie within 29 ps of each other (55 ps in 1.5, with stage 2 the later). At the
slow corner the mean is about 0.08 ns earlier than in 1.5.

The port budgets count from the register nearest the mean arrival. They hold as written when the chip's registers
at the interface see the edge together with that register, that is, when the chip's tree delivers the edge to the
block's pin about one mean latency (1.891 ns for ``clk_pix`` and 1.196 ns for ``clk_fab`` at the slow corner, 1.951
and 1.272 ns in 1.5) ahead of those registers. This holds in both grades, because the budgets are the same.

The Liberty models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the chip's tree
builder reads at its own slew. At zero input slew they give 1.613 .. 1.972 ns (slow), 0.979 .. 1.240 ns (typical)
and 0.619 .. 0.819 ns (fast) for ``clk_pix`` on the rising edge, and 1.095 .. 1.171, 0.666 .. 0.736 and
0.428 .. 0.496 ns for ``clk_fab``. The models of both grades and of shift carry the same values. They lie 0.01 to
0.04 ns below the layout's figures for both clocks, as in 1.5. The constraints place an ``sg13g2_buf_4`` at the pin,
which the model leaves to the chip, and that buffer drives the input of the pin buffer.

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

In functional mode each reset has one period of its own domain to reach its synchronizer. That is 7.5 ns from
``rst_pix_n`` at 133 MHz and 6.666 ns in the 150 MHz grade, and 8.0 ns from ``rst_fab_n`` in both. Removal is not
timed from the port. With ``test_mode`` at 1 the synchronizers are bypassed and each port drives the flop resets of
its domain directly. In shift that path is bounded by 20 ns, half the shift period, and the tester must change a
reset only away from the shift edges.

Test mode
---------

=========  ===========  =============  ===========================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ===========================================
func       0            0              ``clk_pix`` 7.5 ns, ``clk_fab`` 8.0 ns
func_150   0            0              ``clk_pix`` 6.666 ns, ``clk_fab`` 8.0 ns
shift      1            1              both 40 ns (25 MHz)
=========  ===========  =============  ===========================================

The mode ``func_150`` is the functional mode of the 150 MHz grade, timed with ``ccm_func_150.sdc``. Every flop is
on one of nine chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``. The lengths are those of the chain
report of run S19, the same as in releases 1.0 to 1.5:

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
that consecutive flops share a leaf of the tree (6,802 of the 8,391 links, 6,871 in 1.5). The walk starts from the
chain's ``scan_in`` pin on the north edge, and the chain's last flop stands 67 to 1,826 um from its ``scan_out`` pin
on the south edge (457 to 1,894 um in 1.5), with the net between them buffered inside the block. No chain ends on a
stage of a synchronizer. By chain, as ``make chain-ends`` lists the distance from the last flop to the pin that the
clock tree stage measured:

=====  =====================================================  ============  ============
Chain  Last flop, 1.6                                         1.6 (um)      1.5 (um)
=====  =====================================================  ============  ============
0      ``u_solver.u_datapath.g_register[3].stored[26]``       1,584         773
1      ``u_stats.segment_sum[18]``                            1,416         810
2      ``u_stats.g_field[3].partial_carry``                   1,770         652
3      ``u_stats.g_product[1].u_product.product[17]``         1,547         457
4      ``u_apply.u_skid.skid_data[0]``                        67            1,533
5      ``u_frontend.u_divider.last_w[1]``                     1,312         1,653
6      ``u_smoother.diff[15]``                                1,589         873
7      ``u_apply.s5_reference[11]``                           1,127         1,894
8      ``u_crossing.stage1[36]``                              1,826         1,851
=====  =====================================================  ============  ============

Chain 8 crosses the core twice. From ``scan_in[8]`` it runs to the two flops of the ``clk_fab`` synchronizer near the
core centre, second and first, then through the 136 flops of stage 2 at the east edge and back across the core through
the 136 flops of stage 1 at the west edge. It ends on ``u_crossing.stage1[36]``, 1,826 um from ``scan_out[8]``.
Measured between the placed flops (Manhattan distance), the link from the synchronizer to stage 2 is 1.19 mm long and
the link from stage 2 to stage 1 is 2.42 mm. In 1.5 the chain ran from the synchronizer to stage 1 first and ended on
``u_crossing.stage2[105]``. In 1.1 the whole chain stood near the east pins.

Each chain stays inside one clock domain, as the specification plans, so the block needs no lockup latch and has
none. A chip that joins the ``clk_fab`` chain to a ``clk_pix`` chain needs one between them. The netlist holds the
stitched chains in their order.

At stitching ``scan_en`` reached 8,442 enable pins through a tree of 1,591 buffers and inverters in 15 levels (1,627
in 1.5). It is timed in shift only, where the chip has 10 ns of the 40 ns period before the pin and the tree has the
rest.

Port budgets
------------

Each input delay is the time that the chip takes before the pin, and each output delay the time that it needs after
the pin, both from the clock at the block's mean arrival. Every minimum delay is 0. Every mode assumes an
``sg13g2_buf_4`` driving every input and 20 fF on every output, with 0.25 ns of setup and 0.05 ns of hold
uncertainty and derates of 0.95 and 1.05. The figures are those of ``constraints/ccm_func.sdc`` and
``constraints/ccm_shift.sdc``. The 150 MHz grade (``constraints/ccm_func_150.sdc``) keeps every absolute budget of
the func column and changes only the bound of ``rst_pix_n``, which is one pixel period.

===============  ======================================  ===========  ==========================  =============
Interface        Ports                                   Clock        func (ns)                   shift (ns)
===============  ======================================  ===========  ==========================  =============
pixel in         ``s_axis_tdata``, ``tvalid``,           ``clk_pix``  in 3.0                      in 10.0
                 ``tlast``, ``tuser``
                 ``s_axis_tready``                       ``clk_pix``  out 3.0                     out 10.0
pixel out        ``m_axis_tdata``, ``tvalid``,           ``clk_pix``  out 3.4                     out 10.0
                 ``tlast``, ``tuser``
                 ``m_axis_tready``                       ``clk_pix``  in 3.4                      in 10.0
crossing         ``cross_in``                            ``clk_fab``  in 4.0                      in 10.0
                 ``cross_out``                           ``clk_fab``  out 3.6                     out 10.0
scan 0 to 7      ``scan_in[7:0]``, ``scan_out[7:0]``     ``clk_pix``  1.875 each                  10.0 each
scan 8           ``scan_in[8]``, ``scan_out[8]``         ``clk_fab``  2.0 each                    10.0 each
resets           ``rst_pix_n``, ``rst_fab_n``            none         7.5, 8.0 max                20.0 max
                                                                      (6.666, 8.0 in the grade)
test pins        ``scan_en``, ``test_mode``              none         held at 0                   held at 1
===============  ======================================  ===========  ==========================  =============

The scan ports keep a quarter of the period in functional mode too, as they have in shift, because the scan flops
check their scan inputs in every mode. For chains 0 to 7 that is a quarter of the specification's pixel period
(1.875 ns) in both grades.

Crossing bus at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank stands in a region 90 um deep and 193 um high, 20 um off its core edge and centred on its pins. The
figures below are those of ``make crossing-report`` on the routed layouts, with the wire measured along the route
from each pin to its flop:

==========================================  ==========================  ==========================
Figure                                      Release 1.5 (run S15)       Release 1.6 (run S19)
==========================================  ==========================  ==========================
Stage 1, farthest from the west core edge   110 um                      110 um
Stage 2, farthest from the east core edge   110 um                      110 um
``cross_in`` to stage 1, longest wire       191 um, up to 3 cells       208 um, up to 3 cells
Stage 2 to ``cross_out``, longest wire      127 um, up to 1 buffer      127 um, up to 1 buffer
Stage 1 to stage 2, longest wire            2,563 um, up to 6 buffers   2,552 um, up to 6 buffers
==========================================  ==========================  ==========================

The cells on the input paths are the port buffers and the hold cells. In 1.6, 131 of the 136 bits carry one cell,
a port buffer that hold repair turned into a delay cell. Bits 17, 55 and 56 carry their port buffer and one hold
buffer, and bits 2 and 6 their port buffer and two hold buffers. In release 1.1 (run S7) both banks stood near the
east pins, and the worst paths from the pins ran 2,016 and 808 um. The long run lies between the two stages, inside
the block, where it has a whole ``clk_fab`` period. The script follows that link only through buffers, and its row
covers 135 bits of 1.6, because bit 122 passes an inverter (all 136 in 1.5). The stage-1 flop of bit 36 ends chain
8, so its Q net also feeds the ``scan_out[8]`` buffer, and the script leaves that branch out of the route to stage 2
as a scan branch.

The hand-off Liberty gives the bus the timing below, at zero clock and data slew and with each output loaded by its
pin capacitance and the constraints' 20 fF. Setup and hold are taken against the ``clk_fab`` edge at the pin. Each
figure is the worst of rise and fall and the largest (for clock to output, the smallest and the largest) over the
136 bits, with its bit. The figures come from the 133 MHz models, and the 150 MHz models are the same (section
Views).

==========================================  ==========================  ==========================
Figure                                      Release 1.5 (run S15)       Release 1.6 (run S19)
==========================================  ==========================  ==========================
``cross_in`` setup, slow                    -0.384 ns (bit 60)          -0.348 ns (bit 48)
``cross_in`` setup, fast                    -0.193 ns (bit 60)          -0.169 ns (bit 48)
``cross_in`` hold, slow                     0.805 ns (bit 20)           0.750 ns (bit 125)
``cross_in`` hold, fast                     0.344 ns (bit 13)           0.324 ns (bit 125)
``cross_out`` clock to output, slow         1.824 ns (bit 55) to        1.711 ns (bit 1) to
                                            2.006 ns (bit 43)           1.917 ns (bit 104)
``cross_out`` clock to output, fast         0.772 ns (bit 55) to        0.711 ns (bit 1) to
                                            0.833 ns (bit 97)           0.779 ns (bit 104)
==========================================  ==========================  ==========================

In release 1.1 (S7's models) the input's setup at the pin was 2.043 ns and its hold -0.038 ns at the fast corner,
since every bit ran 1.6 to 1.8 mm inside the block before its first flop.

Since 1.2 the input reaches its flop within about 0.2 mm. The data path from the pin is shorter than the clock path
to stage 1 (1.186 to 1.211 ns at the slow corner), so the models give a negative setup and a positive hold. In 1.6
the clock reaches stage 1 about 0.06 ns earlier than in 1.5, so the setup is less negative and the hold shorter. The
chip must hold the bus steady up to 0.75 ns after the edge at the pin at the slow corner, and up to 0.32 ns at the
fast one.

A chip whose launching registers see the edge one mean latency after the block's pin (1.196 ns at the slow corner,
0.502 ns at the fast), as the port budgets assume, changes the bus only after that window has closed. A chip that
launches ``cross_in`` from a register clocked by the edge at the pin itself must add hold delay of up to 0.75 ns.
Inside the block the constraints' zero minimum input delay leaves the ``cross_in`` bits little hold slack at the fast
corner. In S19's sign-off timing the worst keeps +0.098 ns (``cross_in[125]`` to its stage-1 flop), against +0.054 ns
over the whole block.

Stage 2 drives each ``cross_out`` pin over at most 127 um, and the clock-to-output spread over the bus is 0.21 ns at
the slow corner (0.18 ns in 1.5). Most of the delay is the fabric clock's insertion to stage 2, which arrives about
0.09 ns earlier than in 1.5 at the slow corner (1.182 to 1.206 ns against 1.276 to 1.301 ns), and the clock to output
is about 0.1 ns shorter with it.

Views
-----

``make handoff`` checks the views and copies them, all written from the final database, into one folder
(``build/flow/handoff/ccm-1.6``) with a manifest. The layout files come once, and the timing models and constraints
come for each grade.

=======================================  =========================================================  ==================
File                                     Content                                                    Step at the chip
=======================================  =========================================================  ==================
``ccm.gds``                              the DEF merged with the cells' and SRAMs' drawn layouts,   GDS merge
                                         text labels on the 377 signal pins
``ccm.lef``                              abstract with VDD and VSS on the TopMetal1 straps,          floorplan, routing
                                         obstruction on Metal1 to Metal5 and round the straps
``ccm_slow.lib``, ``ccm_typ.lib``,       timing model of the functional mode at 133 MHz, at         chip timing at
``ccm_fast.lib``                         1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs at       133 MHz
                                         -55 C)
``ccm_func_150_slow.lib``,               timing model of the functional mode of the 150 MHz grade   chip timing at
``ccm_func_150_typ.lib``,                at the same three corners, library names of their own      150 MHz
``ccm_func_150_fast.lib``
``ccm_shift_slow.lib``,                  timing model of the shift mode at 1.08 V 125 C and         chip timing
``ccm_shift_fast.lib``                   1.32 V -40 C, library names of their own, for both grades  in shift
``ccm.v``                                routed netlist without fill cells, chains stitched         LVS, simulation,
                                                                                                    flat timing
``ccm_slow.spef``, ``ccm_typ.spef``,     extracted parasitics, capacitance scaled by the unit       flat timing
``ccm_fast.spef``                        (``*C_UNIT`` 1.12, 1.0 and 0.88 PF)
``ccm_func.sdc``, ``ccm_func_150.sdc``,  each mode's constraints as read on the final layout,       flat timing
``ccm_shift.sdc``                        port budgets bound to the register nearest the mean,
                                         ``ccm_func_150.sdc`` for the 150 MHz grade
``ir_VDD.png``, ``ir_VSS.png``,          IR maps and hot spots of the release sign-off at 133 MHz   power review
``hotspots.csv``
``manifest.txt``                         checksums, tool versions, the verdicts of both sign-off    release
                                         runs (133 and 150 MHz) and whether the DEF, GDS and
                                         synthesized netlist that they judged are those of the
                                         hand-off
=======================================  =========================================================  ==================

A chip timed at 133 MHz takes ``ccm_CORNER.lib`` and one timed at 150 MHz takes ``ccm_func_150_CORNER.lib``. Both
sets are written from the same layout, and a model holds the block's own timing and none of the constraints' periods,
so on 1.6 the two sets differ in their library names and, by 0.01 ps, in three values of the ``clk_pix`` pin
(its minimum period at the typical corner and its minimum pulse width at the fast one).

``make liberty-check`` compares each Liberty model with the timer's own port timing of the routed block (setup and
hold of each input, clock-to-output minimum and maximum of each output), with a tolerance of 20 ps and 2%. The shift
models are written and checked the same way, from ``ccm_shift.sdc`` without its driving cells, one session a corner.
The check also fails when a clock pin of any model loads more than 15 fF. It was run on the views of run S19 and
passed for every model. On S15's views the largest difference was 3.6 ps, on the ``scan_out`` clock-to-output
minimum.

=================  ===============  ======  ============================================  =================
Model              Values compared  Faults  Largest difference                            Clock pins (fF)
=================  ===============  ======  ============================================  =================
func, slow         1,482            0       2.1 ps, ``m_axis_tdata`` clock-to-output      10.2, 11.7
                                            minimum
func, typical      1,482            0       1.5 ps, ``m_axis_tdata`` clock-to-output      10.5, 11.8
                                            minimum
func, fast         1,482            0       1.0 ps, ``s_axis_tuser`` setup                11.0, 12.1
func_150, slow     1,482            0       2.1 ps, ``m_axis_tdata`` clock-to-output      10.2, 11.7
                                            minimum
func_150, typical  1,482            0       1.5 ps, ``m_axis_tdata`` clock-to-output      10.5, 11.8
                                            minimum
func_150, fast     1,482            0       1.0 ps, ``s_axis_tuser`` setup                11.0, 12.1
shift, slow        1,483            0       2.1 ps, ``m_axis_tdata`` clock-to-output      10.2, 11.7
                                            minimum
shift, fast        1,483            0       1.0 ps, ``s_axis_tuser`` setup                11.0, 12.1
=================  ===============  ======  ============================================  =================

The last column gives the loads of ``clk_pix`` and ``clk_fab``. Apart from that load, the eight clock pin groups
(minimum pulse width, minimum period and clock tree paths of each clock) are not compared. The models follow three
conventions that the chip must keep in mind:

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
carry only the supply rails. The kit's density rules were not run on 1.6's GDS. On 1.5's GDS (run D6) they gave
these densities over the block's outline:

==========  ==========  ===============  =================================================================
Layer       Density     Kit's bounds     Markers on the block alone
==========  ==========  ===============  =================================================================
Activ       32.61%      35% to 55%       global minimum (AFil.g); every 800 um window at 25% or more
GatPoly     24.72%      at least 15%     none
Metal1      25.50%      35% to 60%       global minimum (M1.j), 9 windows under 25% (M1Fil.h)
Metal2      14.64%      35% to 60%       global minimum (M2.j), 22 windows under 25% (M2Fil.h)
Metal3      18.56%      35% to 60%       global minimum (M3.j), 20 windows under 25% (M3Fil.h)
Metal4      17.96%      35% to 60%       global minimum (M4.j), 20 windows under 25% (M4Fil.h)
Metal5      15.23%      35% to 60%       global minimum (M5.j), 24 windows under 25% (M5Fil.h)
TopMetal1   17.56%      25% to 70%       global minimum (TM1.c)
TopMetal2   0.00%       25% to 70%       global minimum (TM2.c); the layer is the chip's
==========  ==========  ===============  =================================================================

No maximum-density rule has a marker, over the block or in any 800 um window.

The chip's fill must:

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

Run S19 ran the kit's main DRC rules with no marker, once for each grade, and the release run S21 runs them again on
its build. The kit's whole deck, main rules, extra rules and density, was not run on 1.6's GDS. On 1.5's GDS (run D6,
97 minutes, in the run record The kit's whole DRC deck and its density rules) the main and extra decks gave no
marker, and the density rules gave only the minimum-density markers above.

The deck takes the SRAM macros as black boxes.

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
- The clock skew of ``clk_pix`` at the slow corner is 359 ps against the specification's 0.6 ns (360 ps in release
  1.5). The earliest pins are the SRAM clock pins, which the tree serves ahead of the flops.
- The clock pins load 10.2 to 11.0 fF (``clk_pix``) and 11.7 to 12.1 fF (``clk_fab``) in the Liberty models, each
  the input of its pin buffer and the net to it.
- The ``cross_in`` pins carry a positive hold of up to 0.75 ns at the slow corner, which a chip without a balanced
  ``clk_fab`` tree must meet with its own delay.
