Gypsophila-CCM physical design notes
====================================

The block is laid out flat in IHP SG13G2 as one level, ``ccm``, with its 15 SRAMs in three groups: the STAT stack on
the west, the STATE stack on the east and the GRID macros in the south. The logic fills the spine between the stacks,
the crossing bus runs straight across a macro-free band at 0.35 H, and the supply enters at five TopMetal1 taps per
rail. The layout in force is run R17, signed off as run S7 (release 1.1), built with ``make final`` in
``build/flow`` from the settings in ``flow/settings.tcl``. Release 1.1 changed the clock tree stage only, so the
floorplan, grid and placement are those of run R6 (release 1.0), and the figures of those stages name R6. Every figure
below names the run that printed it, and the runs are listed in Layout runs.

Core and die
------------

We sized the first core from the expected placed area, not from synthesis: about 0.79 mm2 of standard cells after
clock tree and repair, 0.03 mm2 of hold padding on the SRAM inputs and 1.264 mm2 of macros
(6 x 93,181 + 3 x 93,181 + 6 x 70,850 um2), which at 52% utilization gave 4.01 mm2. That estimate led to the planning
core of 2,449.92 x 1,636.74 um, on which runs R1 to R4 were made.

The outline was fixed at RTL freeze (commit ``81176ad``) from the routed design of that RTL. Run R4, signed off as S2,
has 64,894 cells without fill on 1,060,891 um2 beside 1,263,724 um2 of macros. At 52% utilization, cells and macros
over the core, this needs 4.4704 mm2. A 3:2 core rounded to whole sites (0.48 um) and rows (3.78 um) gives:

=============  ===================  =====================================================================
Item           Size (um)            Derivation
=============  ===================  =====================================================================
Core           2,589.60 x 1,727.46  5,395 sites x 457 rows, 4.4734 mm2, 51.96% with the area of run R4
Core origin    (10.08, 11.34)       21 sites from the west edge, 3 rows from the south
Die            2,609.76 x 1,750.14  core plus the margin on each side, 4.5674 mm2
=============  ===================  =====================================================================

The die's area, width and height are held by the specification's limits. There is no power ring, so the margin only
has to hold the pins and give the router room to turn from a pin into the core. The margins of 10.08 and 11.34 um are
21 Metal2 tracks and 27 Metal3 tracks, enough to fan a 136-bit bus in without entering the first row. The margin is a
whole number of sites and rows, so rows, tracks (0.48 um in x and 0.42 um in y on Metal1 to Metal5, from the die
origin) and pins share one grid. The core size is set once, in ``flow/settings.tcl``.

On this outline the routed design of run R6 (release 1.0) had 67,802 cells without fill on 1,081,210 um2, which with
the macros is 52.4% of the core, and that of run R17 has 63,900 cells on 1,045,232 um2, 51.6%. The routed floorplan
check (``make checkfp-routed``) holds this figure within one point of 52%, and both runs pass it.

Macros
------

The macros are found by master and name, not by instance path: every 256x48 macro belongs to the STATE stack, and of
the 256x64 macros those whose name holds ``grid`` form the GRID group and those holding ``stat`` the STAT stack. Each
group is ordered by name. In each stack a pair stands R0 over MX, so that the two pin edges (the south edge in R0)
face each other across an 84 um channel that opens toward the spine. Pairs stand back to back 7.56 um apart, and
the first pair is flush with the north edge. The GRID pair uses all 256 of its data pins and has a 120 um channel.
The channel widths come from global routing (Global route: the SRAM channels): the mouth of a 40 um channel holds
about 190 horizontal tracks on Metal3 and Metal5, against about 210 signals from a STAT pair and more from the GRID
pair. Placed by the floorplan stage in run R6 (lower-left corners):

========  ======  ================  ========  ======  ================
Macro     Orient  Origin (um)       Macro     Orient  Origin (um)
========  ======  ================  ========  ======  ================
STAT0     R0      10.08, 1620.02    STATE0    R0      2003.20, 1620.02
STAT1     MX      10.08, 1417.24    STATE1    MX      2003.20, 1417.24
STAT2     R0      10.08, 1290.90    STATE2    R0      2003.20, 1290.90
STAT3     MX      10.08, 1088.12    STATE3    MX      2003.20, 1088.12
STAT4     R0      10.08, 961.78     STATE4    R0      2003.20, 961.78
STAT5     MX      10.08, 759.00     STATE5    MX      2003.20, 759.00
GRID0     MX      10.08, 11.34      GRID2     MX      1815.20, 11.34
GRID1     R0      10.08, 250.12
========  ======  ================  ========  ======  ================

Measured from the core's south edge, the STAT and STATE stacks reach down to y = 759.00 um (0.43 H), the GRID pair up
to 368.90 um (0.21 H) and GRID2 up to 130.12 um (0.07 H). The stage fails if a macro leaves the core, overlaps another,
sits off the 5 nm manufacturing grid or is rotated.

Keep-outs
---------

- Rows are cut 3.78 um (one row) short of every macro. This keeps cells off the pin edges and fills the gap between
  pairs, so no sliver of row is left there.
- A hard placement blockage 40 um wide covers the open end of each channel over its full height, 20 um into the
  channel and 20 um into the spine. All of a channel's signals leave through that mouth, and a cell there would take
  the tracks they need.
- The rest of each channel is soft-blocked, so that global placement puts no datapath logic there. Logic in a
  channel joins the channels of a stack to each other, round the macros and along the die's west edge. The cells of
  the macro pins are put back into the channels after global placement (see Placement and capture), and hold and
  repair buffers may go there too.
- A soft blockage covers the core between each stack and the GRID macros on its side. In run R6 these are
  x = 10.08 to 794.56 um, y = 372.68 to 755.22 um on the west and x = 2,003.20 to 2,599.68 um, y = 133.90 to
  755.22 um on the east, one row clear of the macros. Wire estimates take the macros as transparent, so the placer
  had put the statistics datapath there, behind the stack, on routes that go round it.

Pins
----

Spans are computed from the placed macros and keep 20 um from any macro edge. Pins stand on every fourth Metal2 track
on the north and south edges and on every second Metal3 track on the west and east edges, centred in their span or
on the crossing band. From the floorplan stage of run R6:

=====  =========================================================  ===================  ===================
Edge   Ports, in order                                            Span (um)            Pins (um)
=====  =========================================================  ===================  ===================
North  ``scan_in``, ``scan_en``, ``test_mode``, ``clk_pix``,      814.56 .. 1,983.20   1,347.84 .. 1,449.60
       ``rst_pix_n``, ``s_axis_*`` (54 pins)
South  ``m_axis_*``, ``scan_out`` (49 pins)                       814.56 .. 1,795.20   1,259.04 .. 1,351.20
West   ``cross_in``, ``clk_fab``, ``rst_fab_n`` (138 pins)        388.90 .. 739.00     558.60 .. 673.68
East   ``cross_out`` (136 pins)                                   150.12 .. 739.00     559.44 .. 672.84
=====  =========================================================  ===================  ===================

The crossing band is centred on 0.35 H of the core, y = 11.34 + 0.35 x 1,727.46 = 615.95 um, between the STAT stack
and the GRID pair on the west and between the STATE stack and GRID2 on the east. It moved down from 0.4 H when the
channels were widened, so that the pins keep 20 um from the lowest macro of each stack.

Power grid
----------

The grid has three layers and no ring, and it ends at the core edge. W in the pitch is the core width. From the
power-grid stage of run R6:

=========  =========  ===========  =========================  ================
Layer      Direction  Width (um)   Pitch a rail (um)          Share a rail
=========  =========  ===========  =========================  ================
Metal1     rails      0.44         every row                  followpin
Metal5     across     1.89         37.80 (10 rows)            5.0%
TopMetal1  up         10.00        107.90 (W / 24)            9.3%
=========  =========  ===========  =========================  ================

- The Metal1 rails join TopMetal1 through via stacks. The Metal5 straps lie midway between two rails, clear of those
  stacks, and join TopMetal1 where they cross.
- Each TopMetal1 pair (VDD, then VSS 5 um to its east) is centred on a multiple of W/24 from the core origin. The
  pitch follows the core, so the share fell from 9.8% on the planning core (run R4) to 9.3%.
- Over every SRAM a macro grid of Metal5 straps (2 um wide, 40 um pitch, 5% a rail) crosses the macro's Metal4
  supply pins: ``VDD!`` and ``VDDARRAY!`` join VDD, ``VSS!`` joins VSS. The TopMetal1 straps pass over the macros
  and land on these straps. The pitch was 20 um at first. Signals leave the channels over the macros on Metal5, and
  the wider pitch gives them half of those tracks back.
- TopMetal2 is not used.

The densities start from the plan's sheet estimate (13 mV at an assumed 80 mW with 10% TopMetal1 and 5% Metal5) and
are refined from the IR map. The power-grid stage fails if any shape of VDD or VSS is cut off from its net, macro
pins included, and the later stages fail on any supply pin without a net. Power and static drop of this layout, fed
at the five taps of each rail, are measured by run S3 (Full sign-off of the routed block) against the specification's
limit of 1.6% of the supply.

Taps
----

Each rail is fed at five points where the chip's TopMetal2 straps land: x = W/6, W/2 and 5W/6 on y = 3H/4, and
x = W/4 and 3W/4 on y = H/4, with W and H the die's width and height. Each source sits on the centre line of its
rail's TopMetal1 strap nearest the point, and the stage fails when no strap of the rail lies within 15 um of it (a
strap width and the spacing). Because the straps follow the core and the points the die, a point lies 0.78 to
14.22 um from the strap that takes it in run R6. The power-grid stage writes the sources to ``build/flow/taps.json``,
and the sign-off configuration lists the same ten. The ten sources of run R6, in die coordinates:

===========  ====================  ====================  ====================
Point        Point (um)            VDD source (um)       VSS source (um)
===========  ====================  ====================  ====================
W/6, 3H/4    434.96, 1,312.605     434.18, 1,312.605     449.18, 1,312.605
W/2, 3H/4    1,304.88, 1,312.605   1,297.38, 1,312.605   1,312.38, 1,312.605
5W/6, 3H/4   2,174.80, 1,312.605   2,160.58, 1,312.605   2,175.58, 1,312.605
W/4, H/4     652.44, 437.535       649.98, 437.535       664.98, 437.535
3W/4, H/4    1,957.32, 437.535     1,944.78, 437.535     1,959.78, 437.535
===========  ====================  ====================  ====================

The planning layout had taken the points in core coordinates. On this outline that would put the upper line 5.67 um
south of the die's 3H/4 and the lower one 5.67 um north of its H/4, while the x positions pick the same straps either
way. The stage now measures the points on the die. The routed floorplan check holds every source to the strap
nearest its point, and run R6 passes it with all ten.

Scan
----

After the floorplan, and before the power grid, every flop is swapped for its scan twin (``sg13g2_dfrbp*`` for
``sg13g2_sdfrbp*``). The twin keeps the flop's name, clock, reset and data, ``SCE`` joins ``scan_en``, and ``SCD``
reads the flop's own ``Q`` until the chains are stitched.

After global placement the flops are traced back through clock gates and buffers to their clock port. The
``clk_pix`` flops are sorted west to east and cut into eight strips of equal count. Within a strip the chain runs
from north to south in bands 60 um tall, west to east and east to west by turns, so it starts next to its
``scan_in`` pin and ends next to its ``scan_out`` pin. The ``clk_fab`` flops form the ninth chain the same way. If a
chain would end on a stage of a reset synchronizer (``u_reset_*.stage*``), its last other flop is moved to the end.
The RTL's tie-low on each ``scan_out`` is removed and replaced by a buffer from the last flop. ``scan_en`` keeps the
buffer tree that placement builds for its fanout, and a tree split by location (at most 8 loads a buffer) is added
where none was built. The eight ``clk_pix`` chains hold 1,015 or 1,016 flops each and the ``clk_fab`` chain 274.

This order comes before the clock tree, so neighbours in a chain can hang on distant leaves. Their shift path then
has little common clock path to credit against the derates, and in release 1.0 the routed repair padded 1,268 such
paths with hold cells (Clock skew and scan hold on release 1.0). The clock tree stage therefore orders every chain
again once the tree is built, before timing repair. A chain keeps its flops, so the chain lengths and the strips
stay, and only the order within it changes. From the chain's ``scan_in`` pin the walk goes down the clock tree and
takes at each net the nearest branch that holds flops of the chain, and within a leaf the nearest flop. The
synchronizer rule is applied again, and buffers that served only an old link are removed. The stage writes
``build/flow/cts/chains.rpt`` with each chain's links before and after, by the tree relation of the two flops. In run
R17:

=====  ======  ==========================  ==========================  ============
Chain  Flops   Links before, leaf/sibling  Links after, leaf/sibling   Last flop to
               /other, length              /other, length              its pin (um)
=====  ======  ==========================  ==========================  ============
0      1,015   405/212/397, 35,409 um      778/162/74, 32,481 um       821
1      1,016   221/139/655, 26,230 um      789/161/65, 34,689 um       1,567
2      1,016   230/125/660, 26,574 um      782/163/70, 36,129 um       1,914
3      1,016   318/151/546, 25,251 um      811/139/65, 34,037 um       730
4      1,015   355/236/423, 26,305 um      833/131/50, 30,041 um       1,441
5      1,016   339/214/462, 25,583 um      817/137/61, 30,039 um       1,677
6      1,016   348/194/473, 24,531 um      826/138/51, 27,154 um       906
7      1,016   522/201/292, 30,742 um      838/132/45, 29,364 um       475
8      274     116/83/74, 6,266 um         235/33/5, 4,392 um          1,078
=====  ======  ==========================  ==========================  ============

The links grow from 226.9 to 258.3 mm in all, and 6,709 of the 8,391 now join flops of one leaf
(2,854 before). A walk that kept the branch nearest the ``scan_out`` pin for last
(run R10) ended the chains 110 to 820 um from their pins but made the links 308 mm long, so the chains now end where
the walk ends, and the repair buffers the one long net from the last flop to its pin.

Placement and capture
---------------------

Each constant input first receives a tie cell of its own beside it. Global placement is timing driven, at a target
density of 0.60. Once placed, neighbouring ties of one kind are merged into groups of eight loads, each driven by the
tie nearest the group's centre. In run R6 this turned 2,028 tie-low cells into 256 and 7,574 tie-high cells into
1,024.

Each SRAM wrapper captures its read data in a bank of flops behind a clock gate, whose enable is the registered read
``read_pending`` (the RTL since commit ``a55424d``). The channels are soft-blocked, so global placement leaves these
cells outside them. The placement stage then puts the cells of the macro pins back one row off the pin edge, and
detailed placement legalizes them there:

- every cell behind each read data pin, up to six cells deep and ending at the capture flop, at the pin's x
- every tie whose loads are all macro pins, at the mean x of its loads
- each wrapper's ``read_pending`` register, beside the macro's clock pin at the middle of the pin edge

In run R6 the stage moved 332 ties and 1,575 read data cells. The step for ``read_pending`` dates from run R3, when
that register drove the enable of every capture flop along the edge. It now drives only the clock gate's enable, and
the stage leaves the gate where global placement put it, 17 to 113 um from its register in run R6. The clock-tree
stage builds the gated clock into a tree of its own to the bank. On R6 the worst path from any ``read_pending``
register ends at the gate's enable with +3.13 ns in sign-off's timing of the slow corner (Closure on the locked
outline, section The read enable of the capture flops).

Detailed placement follows the stitching, and the placed design is timed in each mode in a session of its own with
that mode's constraints (``constraints/ccm_func.sdc``, ``constraints/ccm_shift.sdc``), with ideal clocks and
estimated wires. The stages through global placement fail on an unconstrained endpoint, on a constraint that matches
nothing, on an illegal macro and on an unconnected supply pin. Figures of run R6, before the clock tree and hold
repair:

===============================  ===============  =================
Figure                           Synthesis        Placed
===============================  ===============  =================
Cells                            48,377           53,673
Cells without buffers, ties      47,017           48,194
Buffers                          1,358            4,199
Inverters                        4,734            5,926
Flops                            8,400            8,400 (scan)
Clock gates                      42               42
Tie cells                        2                1,280
Cell area                        0.792 mm2        0.951 mm2
Utilization, cells and macros                     49.5%
Setup slack, func / shift                         +0.09 / +16.75 ns
Hold slack, func / shift                          -0.56 / -0.56 ns
===============================  ===============  =================

The synthesis cell area is the netlist's area less the macros. Of the 42 clock gates, one stands in each of the 15
SRAM wrappers. The hold misses lie on the SRAM inputs, which hold repair pads after the clock tree.

``make checkfp`` holds the placed DEF and the settings to the floorplan and scan targets: utilization at most 53%
(the planned 52% and one point), keep-outs, channels, pin edges and spans, macro orientation and stacks, the supply
sources on their straps, the nine chains and the layers. Run R6 passes all 13 items. ``make checkfp-selftest`` shows
it failing on a copy with STAT1 moved 15 um north and a pin over a macro, and on a sign-off configuration with one
source moved.

Clock trees
-----------

``flow/cts.tcl`` starts on the placed database with both corners' Liberty loaded, slow and fast, SRAMs included.
Every port that switches gets a buffer that later repairs keep (373 ports), and design repair splits nets longer
than 400 um and keeps 15% of every slew and load limit in hand. The SRAM views give the read data's load limit in
farads where the unit is pF, so the flow reads copies with the kit's 0.064 pF, written to the build folder by the
Makefile.

From the tree on, the stage's estimates follow the extraction rules, as the routing stage's do. The flow's own clock
wire values are Metal4's (0.63 ohm/um, 0.17 fF/um), and on them release 1.0's tree met 323 ps of skew before routing
and 543 ps once extracted, because routing added 0.18 to 0.45 ns to a sink, unevenly: the clock nets route mostly on
Metal2 and Metal3, with a via stack at every sink (Clock skew and scan hold on release 1.0). On the rules' estimates
routing adds 18 to 50 ps a level and at most 94 ps on any net, where it had added up to 127 ps. Design repair before
the tree keeps the flow's values: on the rules' estimates it left most crossing inputs as single 1.8 mm wires (run
R11).

Both trees are built in one call with ``sg13g2_buf_2``, ``_4`` and ``_8``, at most 8 sinks a cluster, the library's
fanout limit, and 0.3 ns of skew as the bound. The clusters themselves are driven by ``sg13g2_buf_2`` or ``_4``. On
the rules' estimates the builder had driven 304 of 1,092 ``clk_pix`` clusters with ``sg13g2_buf_8`` and only 22 with
``_2``, where 1.0 had 92 and 417, and the tree drew 11.30 mW at virus load against 10.50 mW (run R14). It had also
driven the 34 clusters of the crossing flops with ``sg13g2_buf_8``, for 0.86 mW in the fabric tree against 0.62 mW
(run R11). With the cluster drivers limited, the trunks' ``sg13g2_buf_16`` still left both trees 0.04 mW above 1.0's
(run R16), and without them the trees draw 10.98 mW (run R17). No buffer distance is given; the tree builder buffers
the long wire from a port on its own (Clock tree: buffer distance and the test-pin delays). ``clk_pix`` has one tree
over every register, clock gate and the 15 SRAM clock pins, with the branches behind the 42 clock gates balanced
against the rest. Its root runs from the north pin through one buffer to (1,438.8, 1,147.2) um, 406 um from the core
centre, and branches there. The crossing flops of both stages stand together near the east pins (x = 1,724 to
1,988 um), so the fabric tree is small. It runs from the west pin through two buffers and branches first at
(1,801.7, 693.6) um. A fabric tree built a second time from ``sg13g2_buf_2`` and ``_4`` alone (runs R12 and R15)
left its pin driving 1.8 mm of wire to the first buffer, 186 fF at the pin against 38.5 fF in 1.0. Figures of the
tree builder, on estimated wires at the slow corner (run R17):

==========  ==========  ===========  ===========  =========  ==========================
Clock       Sinks       Leaf         Depth        Skew       Latency
                        buffers
==========  ==========  ===========  ===========  =========  ==========================
clk_pix     8,141       1,368        5 .. 9       325 ps     1.644 .. 1.969 ns
clk_fab     274         39           4            12 ps      0.856 .. 0.868 ns
==========  ==========  ===========  ===========  =========  ==========================

Most of ``clk_pix``'s 325 ps is the SRAM clock pins, which the tree builder hangs on shorter branches: on the routed
layout they arrive 0.14 ns before the first flop at the slow corner. We leave them early. Their inputs' hold at the
fast corner is among the design's worst, and about 460 hold cells already stand on ``A_DIN``, while the read data,
which launches at that clock, keeps more than 1 ns of setup slack (1.05 ns in the flow's timing of run R17).

Once the tree is built the chains are ordered along it (section Scan). Then ``::clock_tree_built`` is set and the
flow constraints are read again, so that the port budgets count from the tree's mean arrival. The test pins take a
delay from each clock with ``-add_delay``, so their ideal-clock delays are removed first, or they stay beside the new
ones. Setup is repaired with a 0.05 ns margin. On the rules' estimates that repair takes repeaters off long nets
(4,029 in run R13), and the crossing inputs were left as 1.6 mm wires from one buffer near the west pins, whose
current all enters there. Design repair therefore splits long nets again before hold is repaired with 0.1 ns, at
both corners at once. The hold margin covers the growth of hold into the SRAM inputs from placement to sign-off.
The stage then legalizes and writes a timing report for each mode and corner, one session each
(``flow/report.tcl``).

On the routed database (run R17, extracted wires), over every flop and SRAM clock pin of ``clk_pix`` (8,141 pins, 15
of them SRAMs), late arrival without derates (``make clock-report``):

========  ==========================  =========  ==========================  =========
Corner    clk_pix latency             Skew       clk_fab latency             Skew
========  ==========================  =========  ==========================  =========
slow      1.627 .. 1.997 ns           370 ps     0.868 .. 0.882 ns           14 ps
typical   0.980 .. 1.235 ns           256 ps     0.558 .. 0.574 ns           16 ps
fast      0.611 .. 0.797 ns           186 ps     0.375 .. 0.393 ns           17 ps
========  ==========================  =========  ==========================  =========

The specification's 0.6 ns of skew and 3.0 ns of insertion delay for ``clk_pix`` hold at every corner, and the flops
alone spread over 232 ps at the slow corner. The smaller cells make the last sink 0.10 ns later than in 1.0.
``make clock-causes`` lists every sink and tree level behind these figures.

Hold cells of the final database by the pins that they feed (``make hold-report``, fast corner):

=====================  ==================  ==================
Class                  Release 1.0 (R6)    Run R17
=====================  ==================  ==================
Scan path              1,268               65
Functional data        654                 1,195
SRAM inputs            618                 448
Reset and test pins    0                   4
Output ports           0                   35
Mixed                  276                 22
Total                  2,816, 24,008 um2   1,769, 14,452 um2
=====================  ==================  ==================

The scan class fell to 5% of 1.0's, because consecutive flops of a chain now share a leaf. The functional class grew.
Its largest groups stand between register banks behind different clock gates: 486 cells between the
configuration's shadow and live registers (``u_frontend.written`` to ``u_frontend.cfg``), whose gates' branches part
seven levels up, and 218 between the coefficient slopes and the step registers of the apply unit
(``u_coef.slope_even`` and ``slope_odd`` to ``u_coef.step``), six levels up. In 1.0 these two groups had 662 and 95
cells. Their clocks differ by at most 31 ps, so what they pay for is the derates on a long uncommon path and the
margins, as the scan paths did. Where the clock gates of such a pair stand in the tree is left to the tree builder.

Routing
-------

``flow/route.tcl`` routes signals on Metal2 to Metal5. Metal1 carries pin access only, TopMetal1 only the grid, and
TopMetal2 nothing. The tracks are those of the floorplan (0.48 um in x, 0.42 um in y on Metal1 to Metal5), on the
cells' grid.

- The estimates on the global routes follow the extraction rules, which the stage loads before global routing
  (since run R6).
- Global routing uses the full capacity of every layer. The channel mouths need Metal3 and Metal5 at their full
  capacity, and any adjustment left overflow there or under the TopMetal1 via stacks (Global route: the SRAM
  channels). The stage reads the router's final congestion table and stops on any overflow that is left.
- Timing is repaired on the global routes, in an incremental session of the router, and the stage stops if the
  worst setup or hold slack is below -0.1 ns before it starts detailed routing.
- Antennas are repaired on the global routes with ``sg13g2_antennanp`` diodes at a 30% margin, and the detailed
  router cures the rest with jumpers.
- After detailed routing, timing is repaired on extracted wires in rounds that route and extract again, aiming at
  0.45 ns of setup slack and keeping 15% of the slew and load limits in hand, for the 12% of extra capacitance at
  which sign-off times the slow corner (Routed timing: the read enable of the capture flops). A margin of 0.6 ns
  gained nothing. This repair may spend 20% of cell area for 1% of the period (``routed_area_per_period``), since
  the core has room.
- Fill is plain ``sg13g2_fill_*`` cells, placed once the repairs are done. Decap cells break rule M1.b.
- The stage fails on any router marker, antenna violation or open that is left, and writes the database and the DEF
  before extraction, which drops the router's patches.

The estimates follow extraction because of run R5 (Closure on the locked outline). The capture flops of GRID2 stand
along its pin edge up to x = 2,600 um, and the coefficient lanes that read them lie near x = 1,000 to 1,200 um. With
the per-layer wire estimate the repair on the global routes saw these nets 1.46 ns faster than extraction did and
left them alone. The repair on extracted wires then gained only 0.07 ns, and R5 missed setup by 0.83 ns at the slow
corner. A higher price of period in area alone gave exactly the same round. With the rules loaded, the repair on the
global routes mends these nets while cells can still move.

Results of run R17 (``make route``, flow extraction):

==============================  ==================================================================
Figure                          Value
==============================  ==================================================================
Global route overflow           0 before and after repair
Global route, worst setup       -0.02 ns before repair, +0.46 ns after
Global route, worst hold        +0.06 ns before repair, +0.10 ns after
Detailed route                  0 markers, 0 antenna violations, 0 wiring faults
Cells (without fill)            63,900, of them 11,090 buffers (clock trees included), 183 delays
Cell area                       1,045,232 um2, 51.6% of the core with macros
Fill cells                      178,531
Setup WNS, func, slow           0.00 ns (worst +0.26 ns)
Hold, worst, fast               +0.14 ns
==============================  ==================================================================

Release 1.0's layout (run R6) had 67,802 cells on 1,081,210 um2, 52.4% with the macros, and +0.24 ns and +0.12 ns
in the same report. The full sign-off of run R17's layout is run S7.

ECO
---

``make eco`` runs ``flow/eco.tcl`` on the routed database, between routing and the final layout. It reads the slow
and fast Liberty with the routing stage's slow and fast parasitics (capacitance scaled by 1.12 and 0.88, as sign-off
does) and times the flow's constraints with the clock trees built. It fixes two kinds of fault:

- endpoints that the routed repair left below zero in setup or hold, repaired with the flow's margins (0.05 ns setup,
  0.1 ns hold). Fill is removed and every placed cell locked, so that only new and resized cells move into the rows
  that fill gave up. The changed nets are routed again, fill goes back in, and the stage fails on any antenna
  violation, wiring fault or router marker.
- straps over IR hot spots, each listed in ``ir_straps`` in the settings with its rail, layer, box (um) and reason.
  Signal wires under a new strap are routed again. The list is empty, so the stage adds none.

A hot spot is cleared when its drop exceeds the specification's limit, or when its drop at 1.25 times the virus
power exceeds half of the 2% limit (12 mV). Drops add from the chip's bumps to the block's cells, so the half that
the block leaves is the chip grid's share up to the taps. The hot spots of the sign-off run and their drops are in
the IR record (IR hot spots at virus load).

The stage writes what it found and did to ``build/flow/eco/eco.rpt``. When nothing is below zero and no strap is
listed, the routed database and its parasitics go on unchanged. Otherwise it extracts again and records the timing
after. Run E1 read R6, and the same stage in run R17 read that layout, and neither found anything to fix:

.. code-block:: text

   R6    before   worst setup +0.235 ns (0 endpoints below 0), worst hold +0.125 ns (0 below 0)
   R17   before   worst setup +0.264 ns (0 endpoints below 0), worst hold +0.140 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged

On R5 the same stage had mended 158 of 163 failing endpoints. A class of that size is more than an ECO round should
carry, and its cause was mended in the routing stage instead (Closure on the locked outline, section E1).

Final layout and views
----------------------

``make final`` takes the last routed database (``FINAL_FROM``, ``eco`` by default) and writes ``build/flow/final``:
the database, the DEF, the netlist without fill cells and each corner's SPEF. KLayout then merges the DEF with the
cells' and SRAMs' drawn layouts into ``ccm.gds`` (``flow/merge_gds.py``). The LEF files are given to it in full,
because the technology file would look for them beside the DEF.

``make views`` adds the abstract LEF, a Liberty model and a port-timing table for each corner of the functional mode
and for the slow and fast corners of the shift mode, each mode's constraints as read on the final layout, and a
small picture of the layout (``make layout-picture``). Each corner and
mode is written in a session of its own, because with several corners loaded a timing model takes the slow corner's
clock-to-output at the fast one too.

- The abstract writer puts the supply pins on every layer of the grid. The chip joins the block from TopMetal2 onto
  the TopMetal1 straps only, so ``scripts/lef_pins.py`` cuts the pins down to the TopMetal1 straps and blocks the
  rest of TopMetal1. TopMetal2 is left free and named nowhere in the LEF. ``make lef-check`` fails on a LEF that
  breaks this.
- The Liberty models (functional slow, typical, fast; shift slow and fast) are written from each mode's constraints
  without their driving cells, which the model would count into every arc. The shift models have library names of
  their own (``ccm_shift_slow``, ``ccm_shift_fast``), so that the chip can load both modes.
- Each corner's port table gives every input's setup and hold and every output's clock-to-output delay from the edge
  at the clock port, each port timed against each clock in turn with a delay of 0, as the model is.

``make liberty-check`` compares each model with its port table. A value fails where it differs from the timer's by
more than 20 ps and by more than 2%. The table follows the model's conventions:

- no clock uncertainty, as the model carries none
- the resets' release timed as a recovery check against the capture clock, because Liberty cannot hold their
  max-delay budget
- output arcs timed without the derates, since the parent derates the model's cell delays as its own, while the
  input checks keep them

On the views of run S7 every functional model compares 1,482 values and every shift model 1,483 with no fault, and
the largest difference is 4.5 ps (``scan_out`` clock-to-output at the slow corner, in both modes).

``make handoff`` runs these checks and the IR map, and copies the hand-off set into one folder: GDS, LEF, netlist,
Liberty and SPEF for each corner, the shift models, SDC for each mode and the IR maps with their hot-spot table. Its manifest lists each
file's size and SHA-256, the database's SHA-256, the commit, the tool versions and the verdict of the sign-off run.
That verdict holds only for the files that the sign-off run judged, that is when its final DEF, GDS and synthesized
netlist are exactly those of the hand-off, and ``make handoff`` fails unless they are and the run passed.
``make handoff-selftest`` shows the Liberty check, the LEF check and the manifest each failing on a bad input.
``make signoff`` runs the whole sign-off on ``build/flow/final``, then the routed floorplan check, the scan-shift,
four-state and clock checks, and the hand-off.
