Gypsophila-CCM physical design notes
====================================

The block is laid out flat in IHP SG13G2 as one level, ``ccm``, with its 15 SRAMs in three groups: the STAT stack on
the west, the STATE stack on the east and the GRID macros in the south. The logic fills the spine between the stacks,
the crossing bus runs straight across a macro-free band at 0.35 H, and the supply enters at five TopMetal1 taps per
rail. Every figure below was printed by the flow's own stages (``make place`` through ``make route``) with the
settings in ``flow/settings.tcl``, and the stage or run that printed it is named with it. The runs are recorded in
``runs/``.

Core and die
------------

We size the core from the expected placed area, not from synthesis:

- standard cells after clock tree and repair: about 0.79 mm2
- hold padding for the SRAM inputs: 0.03 mm2
- macros: 6 x 93,181 + 3 x 93,181 + 6 x 70,850 um2 = 1.264 mm2

At 52% utilization this gives 2.084 / 0.52 = 4.01 mm2. As a 3:2 rectangle that is about 2,450 x 1,635 um. The
floorplan stage rounds both sides to whole sites (0.48 um) and rows (3.78 um):

=============  ===================  ===============================================
Item           Size (um)            Derivation
=============  ===================  ===============================================
Core           2,449.92 x 1,636.74  5,104 sites x 433 rows, 4.010 mm2
Core origin    (10.08, 11.34)       21 sites from the west edge, 3 rows from the south
Die            2,470.08 x 1,659.42  core plus the margin on each side
=============  ===================  ===============================================

There is no power ring, so the margin only has to hold the pins and give the router room to turn from a pin into the
core. The margins of 10.08 and 11.34 um are 21 Metal2 tracks and 27 Metal3 tracks, enough to fan a 136-bit bus in
without entering the first row. The margin is a whole number of sites and rows, so rows, tracks (0.48 um in x and 0.42 um in y on Metal1 to
Metal5, from the die origin) and pins share one grid. The core size is set once, in ``flow/settings.tcl``, and is
fixed at RTL freeze from the measured placed area.

Macros
------

The macros are found by master and name, not by instance path: every 256x48 macro belongs to the STATE stack, and of
the 256x64 macros those whose name holds ``grid`` form the GRID group and those holding ``stat`` the STAT stack. Each
group is ordered by name. In each stack a pair stands R0 over MX, so that the two pin edges (the south edge in R0)
face each other across an 84 um channel that opens toward the spine. Pairs stand back to back 7.56 um apart, and
the first pair is flush with the north edge. The GRID pair uses all 256 of its data pins and has a 120 um channel.
The channel widths come from global routing (``runs/channels.rst``): the mouth of a 40 um channel holds about 190
horizontal tracks on Metal3 and Metal5, against about 210 signals from a STAT pair and more from the GRID pair.
Placed by the floorplan stage (lower-left corners):

========  ======  ================  ========  ======  ================
Macro     Orient  Origin (um)       Macro     Orient  Origin (um)
========  ======  ================  ========  ======  ================
STAT0     R0      10.08, 1529.30    STATE0    R0      1863.52, 1529.30
STAT1     MX      10.08, 1326.52    STATE1    MX      1863.52, 1326.52
STAT2     R0      10.08, 1200.18    STATE2    R0      1863.52, 1200.18
STAT3     MX      10.08, 997.40     STATE3    MX      1863.52, 997.40
STAT4     R0      10.08, 871.06     STATE4    R0      1863.52, 871.06
STAT5     MX      10.08, 668.28     STATE5    MX      1863.52, 668.28
GRID0     MX      10.08, 11.34      GRID2     MX      1675.52, 11.34
GRID1     R0      10.08, 250.12
========  ======  ================  ========  ======  ================

The STAT and STATE stacks reach down to y = 668.28 (0.40 H), and the GRID pair up to 368.90 (0.22 H). The stage
fails if a macro leaves the core, overlaps another, sits off the 5 nm manufacturing grid or is rotated.

Keep-outs
---------

- Rows are cut 3.78 um (one row) short of every macro. This keeps cells off the pin edges and fills the gap between
  pairs, so no sliver of row is left there.
- A hard placement blockage 40 um wide covers the open end of each channel over its full height, 20 um into the
  channel and 20 um into the spine. All of a channel's signals leave through that mouth, and a cell there would take
  the tracks they need.
- The rest of each channel is soft-blocked, so that global placement puts no datapath logic there. Logic in a
  channel joins the channels of a stack to each other, round the macros and along the die's west edge. After global
  placement the cells of the macro pins are put back one row off the pin edge and legalized there: every tie whose
  loads are all macro pins, the buffers, gates and capture flop behind each ``A_DOUT`` pin (up to six cells deep), and
  each macro's read enable flop at the middle of its pin edge. Hold and repair buffers may go into a channel too.
- A soft blockage covers the core between each stack and the GRID macros on its side (x up to 794.56 um on the west,
  from 1,863.52 um on the east, y from the GRID top plus a row to 664.50 um). Wire estimates take the macros as
  transparent, so the placer had put the statistics datapath there, behind the stack, on routes that go round it.

Pins
----

Spans are computed from the placed macros and keep 20 um from any macro edge. Pins stand on every fourth Metal2 track
on the north and south edges and on every second Metal3 track on the west and east edges, centred in their span or
on the crossing band. From the floorplan stage:

=====  =========================================================  ===================  ===================
Edge   Ports, in order                                            Span (um)            Pins (um)
=====  =========================================================  ===================  ===================
North  ``scan_in``, ``scan_en``, ``test_mode``, ``clk_pix``,      814.56 .. 1,843.52   1,278.24 .. 1,380.00
       ``rst_pix_n``, ``s_axis_*``
South  ``m_axis_*``, ``scan_out``                                 814.56 .. 1,655.52   1,188.96 .. 1,281.12
West   ``cross_in``, ``clk_fab``, ``rst_fab_n``                   388.90 .. 648.28     526.68 .. 641.76
East   ``cross_out``                                              150.12 .. 648.28     527.52 .. 640.92
=====  =========================================================  ===================  ===================

The crossing band is centred on 0.35 H (y = 584.20 um), between the STAT stack and the GRID pair on the west and
between the STATE stack and GRID2 on the east. It moved down from 0.4 H when the channels were widened, so that the
pins keep 20 um from the lowest macro of each stack.

Power grid
----------

The grid has three layers and no ring; it ends at the core edge.

=========  =========  ===========  =========================  ================
Layer      Direction  Width (um)   Pitch a rail (um)          Share a rail
=========  =========  ===========  =========================  ================
Metal1     rails      0.44         every row                  followpin
Metal5     across     1.89         37.80 (10 rows)            5.0%
TopMetal1  up         10.00        102.08 (W / 24)            9.8%
=========  =========  ===========  =========================  ================

- The Metal1 rails join TopMetal1 through via stacks. The Metal5 straps lie midway between two rails, clear of those
  stacks, and join TopMetal1 where they cross.
- Each TopMetal1 pair (VDD, then VSS 5 um to its east) is centred on a multiple of W/24, so a pair straddles each of
  the five tap points, which all lie on multiples of W/12.
- Over every SRAM a macro grid of Metal5 straps (2 um wide, 40 um pitch, 5% a rail) crosses the macro's Metal4
  supply pins: ``VDD!`` and ``VDDARRAY!`` join VDD, ``VSS!`` joins VSS. The TopMetal1 straps pass over the macros
  and land on these straps. The pitch was 20 um at first; signals leave the channels over the macros on Metal5, and
  the wider pitch gives them half of those tracks back.
- TopMetal2 is not used.

The densities start from the plan's sheet estimate (13 mV at an assumed 80 mW with 10% TopMetal1 and 5% Metal5) and
are refined from the IR map. The power-grid stage fails if any shape of VDD or VSS is cut off from its net, macro
pins included, and the later stages fail on any supply pin without a net. On the routed block, sign-off measured
56.9 mW on the ``virus`` workload and a worst static drop of 4.4 mV (0.37% of the supply) fed at the five taps of
each rail, against the specification's 1.6% (run S2, ``runs/signoff_full.rst``).

Taps
----

Each rail is fed at five points where the chip's TopMetal2 straps land: x = W/6, W/2 and 5W/6 on y = 3H/4, and
x = W/4 and 3W/4 on y = H/4, in core coordinates. Each tap sits on the centre line of the rail's TopMetal1 strap
nearest the point, 7.5 um from it. The power-grid stage writes them to ``build/flow/taps.json`` for the sign-off
configuration; in die coordinates:

=====  ==========================  ==========================
Point  VDD (um)                    VSS (um)
=====  ==========================  ==========================
W/6    410.90, 1238.895            425.90, 1238.895
W/2    1227.54, 1238.895           1242.54, 1238.895
5W/6   2044.18, 1238.895           2059.18, 1238.895
W/4    615.06, 420.525             630.06, 420.525
3W/4   1840.02, 420.525            1855.02, 420.525
=====  ==========================  ==========================

Scan
----

After the floorplan, and before the power grid, every flop is swapped for its scan twin (``sg13g2_dfrbp*`` for
``sg13g2_sdfrbp*``). The twin keeps the flop's name, clock, reset and data, ``SCE`` joins ``scan_en``, and ``SCD``
reads the flop's own ``Q`` until the chains are stitched.

After global placement the flops are traced back through clock gates and buffers to their clock port. The
``clk_pix`` flops are sorted west to east and cut into eight strips of equal count. Within a strip the chain runs
from north to south in bands 60 um tall, west to east and east to west by turns, so it starts next to its
``scan_in`` pin and ends next to its ``scan_out`` pin. The ``clk_fab`` flops form the ninth chain the same way. If a
chain would end on a reset synchronizer, its last other flop is moved to the end. The RTL's tie-low on each
``scan_out`` is removed and replaced by a buffer from the last flop. ``scan_en`` keeps the buffer tree that placement
builds for its fanout; a tree split by location (at most 8 loads a buffer) is added where none was built.

Placement
---------

Global placement is timing driven, at a target density of 0.60, after each constant input has received a tie cell
of its own. Detailed placement follows the stitching, and the placed design is timed in each mode in a session of its
own with that mode's constraints (``constraints/ccm_func.sdc``, ``constraints/ccm_shift.sdc``), with ideal clocks and
estimated wires. The stages through global placement fail on an unconstrained endpoint, on a constraint that matches
nothing, on an illegal macro and on an unconnected supply pin.

The first run of ``make place`` on the complete RTL gave these figures (clocks ideal, wires estimated, before the
clock tree and hold repair):

============================  ===============  =================
Figure                        Synthesis        Placed
============================  ===============  =================
Cells                         62,247           68,527
Cells without buffers, ties   59,821           61,876
Flops                         9,460            9,460 (scan)
Clock gates                   21               21
Tie cells                     2                1,757
Cell area                     0.957 mm2        1.131 mm2
Utilization                                    59.7%
Setup slack, func / shift                      +0.66 / +16.29 ns
Hold slack, func / shift                       -0.71 / -0.72 ns
============================  ===============  =================

The netlist holds about 2.4 times the cells that the core was sized for, so the placed utilization stands near the
60% limit instead of the planned 52%. The outline is to be sized again from the measured placed area at RTL freeze,
or the cell count brought down. The hold misses lie on the SRAM inputs, which hold repair pads after the clock tree.

With the floorplan of run G8 (``runs/channels.rst``) the netlist of 50,487 cells places as 55,796 cells (8,400 scan
flops, 27 clock gates, 1,280 ties) on 0.967 mm2, 55.6% of the core with the macros. With ideal clocks and before any
repair the functional mode misses by 2.18 ns (hold -0.57 ns): the capture logic is put back at the pin edges after
global placement, and its long enable and data nets are buffered only by the next stage.

``make checkfp`` holds the placed DEF and the settings to the floorplan and scan targets (utilization at most 60%,
keep-outs, channels, pin edges and spans, macro orientation and stacks, the nine chains and the layers), and
``make checkfp-selftest`` shows it failing on a copy with a narrowed channel and a pin over a macro.

Clock trees
-----------

``flow/cts.tcl`` starts on the placed database with both corners' Liberty loaded, slow and fast, SRAMs included.
Every port that switches gets a buffer that later repairs keep (373 ports), and design repair splits nets longer
than 400 um and keeps 15% of every slew and load limit in hand. The SRAM views give the read data's load limit in
farads where the unit is pF, so the flow reads copies with the kit's 0.064 pF, written to the build folder by the
Makefile.

Both trees are built in one call with the library's buffers (``sg13g2_buf_2`` to ``_16``), at most 8 sinks a cluster,
the library's fanout limit, and 0.3 ns of skew as the bound. No buffer distance is given: the tree builder buffers
the long wire from a port on its own, while a distance bounds every wire of the tree and added 2.3 ns of insertion at
200 um (``runs/cts_tree.rst``). ``clk_pix`` has one tree over every register, clock gate and the 15 SRAM clock pins,
with the branches behind the 27 clock gates balanced against the rest. Its root runs from the north pin through two
buffers to (1,167.6, 708.8) um, 188 um from the core centre, and branches there. ``clk_fab`` takes the 272 crossing
flops on both sides and its reset synchronizer on one trunk, which branches first at (1,805.5, 610.5) um after three
buffers. Figures of the tree builder, on estimated wires at the slow corner (run R4):

==========  ==========  ===========  ===========  =========  ==========================
Clock       Sinks       Buffers      Depth        Skew       Latency
==========  ==========  ===========  ===========  =========  ==========================
clk_pix     8,141       1,378        6 .. 9       293 ps     1.279 .. 1.572 ns
clk_fab     274         43           5            25 ps      0.814 .. 0.839 ns
==========  ==========  ===========  ===========  =========  ==========================

After the tree ``::clock_tree_built`` is set and the flow constraints are read again, so that the port budgets count
from the tree's mean arrival. The test pins take a delay from each clock with ``-add_delay``, so their ideal-clock
delays are removed first, or they stay beside the new ones. Setup is repaired with a 0.05 ns margin and hold with
0.1 ns at both corners at once: hold into the SRAM inputs grows from placement to sign-off. The stage then legalizes
and writes a timing report for each mode and corner, one session each (``flow/report.tcl``).

On the routed database (run R4, extracted wires), over every flop and SRAM clock pin of ``clk_pix`` (8,156 pins,
15 of them SRAMs), midway between early and late arrival:

========  ==========================  =========  ==========================  =========
Corner    clk_pix latency             Skew       clk_fab latency             Skew
========  ==========================  =========  ==========================  =========
slow      1.526 .. 1.945 ns           420 ps     0.915 .. 0.928 ns           13 ps
typical   0.934 .. 1.225 ns           291 ps     0.594 .. 0.604 ns           10 ps
fast      0.604 .. 0.843 ns           239 ps     0.411 .. 0.418 ns           7 ps
========  ==========================  =========  ==========================  =========

The specification's 0.6 ns of skew and 3.0 ns of insertion delay for ``clk_pix`` hold at every corner.

Routing
-------

``flow/route.tcl`` routes signals on Metal2 to Metal5; Metal1 carries pin access only, TopMetal1 only the grid, and
TopMetal2 nothing. The tracks are those of the floorplan (0.48 um in x, 0.42 um in y on Metal1 to Metal5), on the
cells' grid.

- Global routing uses the full capacity of every layer. The channel mouths need Metal3 and Metal5 at their full
  capacity, and any adjustment left overflow there or under the TopMetal1 via stacks (``runs/channels.rst``). The
  stage reads the router's final congestion table and stops on any overflow that is left.
- Timing is repaired on the global routes, in an incremental session of the router, and the stage stops if the
  worst setup or hold slack is below -0.1 ns before it starts detailed routing.
- Antennas are repaired on the global routes with ``sg13g2_antennanp`` diodes at a 30% margin; the detailed router
  cures the rest with jumpers.
- After detailed routing, timing is repaired on extracted wires in rounds that route and extract again, aiming at
  0.45 ns of setup slack and keeping 15% of the slew and load limits in hand, for the 12% of extra capacitance at
  which sign-off times the slow corner (``runs/route_timing.rst``). A margin of 0.6 ns gained nothing.
- Fill is plain ``sg13g2_fill_*`` cells, placed once the repairs are done; decap cells break rule M1.b.
- The stage fails on any router marker, antenna violation or open that is left, and writes the database and the DEF
  before extraction, which drops the router's patches.

Results of run R4 (``make route``, flow extraction):

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Global route overflow           0 before and after repair
Detailed route                  0 markers after 23 s, 0 antenna, 0 opens
Cells (without fill)            64,894, of them 8,436 buffers, 609 delays
Cell area                       1.061 mm2, 58.0% of the core with macros
Fill cells                      144,173
Setup WNS, func, slow           0.00 ns (worst +0.03 ns)
Hold, worst, fast               +0.14 ns
==============================  ==========================================

Sign-off reads the same layout at +0.09 ns of setup and +0.14 ns of hold (``runs/signoff_full.rst``).

Final layout and views
----------------------

``make final`` takes the last routed database (``FINAL_FROM``, ``route`` unless an ECO stage follows) and writes
``build/flow/final``: the database, the DEF, the netlist without fill cells and each corner's SPEF. KLayout then
merges the DEF with the cells' and SRAMs' drawn layouts into ``ccm.gds`` (``flow/merge_gds.py``). The LEF files are
given to it in full, because the technology file would look for them beside the DEF. ``make views`` adds the
abstract LEF and a Liberty model for each corner, one session a corner, from the functional constraints without their
driving cells; each mode's constraints as read on the final layout; and a small picture of the layout
(``make layout-picture``). ``make signoff`` runs the whole sign-off on ``build/flow/final``.

Outline at RTL freeze
---------------------

The RTL was frozen at commit ``81176ad``. The outline follows from the routed design of that RTL (run R4, signed
off as S2), which has 64,894 cells without fill in 1,060,891 um2, beside 1,263,724 um2 of macros. At 52%
utilization, cells and macros over the core, this needs 4.4704 mm2, and the 3:2 core rounded to whole sites
(0.48 um) and rows (3.78 um) is:

=============  ===================  ===============================================
Item           Size (um)            Derivation
=============  ===================  ===============================================
Core           2,589.60 x 1,727.46  5,395 sites x 457 rows, 4.4734 mm2, 51.96%
Core origin    (10.08, 11.34)       the same margins as now
Die            2,609.76 x 1,750.14  core plus the margins
=============  ===================  ===============================================

The floorplan and power-grid stages, run on that core with the settings of R4 in a build folder of their own, give
these pin spans and taps (die coordinates, um). They replace the figures of the planning core once the outline joins
the locked limits.

=====  =========================  =========================
Edge   Span                       Pins
=====  =========================  =========================
North  814.56 .. 1,983.20         1,347.84 .. 1,449.60
South  814.56 .. 1,795.20         1,259.04 .. 1,351.20
West   388.90 .. 739.00           558.60 .. 673.68
East   150.12 .. 739.00           559.44 .. 672.84
=====  =========================  =========================

=====  ==========================  ==========================
Point  VDD                         VSS
=====  ==========================  ==========================
W/6    434.18, 1,306.935           449.18, 1,306.935
W/2    1,297.38, 1,306.935         1,312.38, 1,306.935
5W/6   2,160.58, 1,306.935         2,175.58, 1,306.935
W/4    649.98, 443.205             664.98, 443.205
3W/4   1,944.78, 443.205           1,959.78, 443.205
=====  ==========================  ==========================

The signed-off layout still uses the planning core of 2,449.92 x 1,636.74 um, at 58.0%.
