Gypsophila-CCM physical design notes
====================================

The block is laid out flat in IHP SG13G2 as one level, ``ccm``, with its 15 SRAMs in three groups: the STAT stack on
the west, the STATE stack on the east and the GRID macros in the south. The logic fills the spine between the stacks,
the crossing bus runs straight across a macro-free band at 0.4 H, and the supply enters at five TopMetal1 taps per
rail. Every figure below was printed by the flow's own stages (``make place``) with the settings in
``flow/settings.tcl``, and the stage that printed it is named with it.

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
face each other across a 40 um channel that opens toward the spine. Pairs stand back to back 7.56 um apart, and the
first pair is flush with the north edge. Placed by the floorplan stage (lower-left corners):

========  ======  ================  ========  ======  ================
Macro     Orient  Origin (um)       Macro     Orient  Origin (um)
========  ======  ================  ========  ======  ================
STAT0     R0      10.08, 1529.30    STATE0    R0      1863.52, 1529.30
STAT1     MX      10.08, 1370.52    STATE1    MX      1863.52, 1370.52
STAT2     R0      10.08, 1244.18    STATE2    R0      1863.52, 1244.18
STAT3     MX      10.08, 1085.40    STATE3    MX      1863.52, 1085.40
STAT4     R0      10.08, 959.06     STATE4    R0      1863.52, 959.06
STAT5     MX      10.08, 800.28     STATE5    MX      1863.52, 800.28
GRID0     MX      10.08, 11.34      GRID2     MX      1675.52, 11.34
GRID1     R0      10.08, 170.12
========  ======  ================  ========  ======  ================

The STAT and STATE stacks reach down to y = 800.28 (0.48 H), and the GRID pair up to 288.90 (0.17 H). The stage
fails if a macro leaves the core, overlaps another, sits off the 5 nm manufacturing grid or is rotated.

Keep-outs
---------

- Rows are cut 3.78 um (one row) short of every macro. This keeps cells off the pin edges and fills the gap between
  pairs, so no sliver of row is left there.
- A hard placement blockage of 40 x 40 um covers the open end of each channel, 20 um into the channel and 20 um into
  the spine. All of a channel's signals leave through that mouth, and a cell there would take the tracks they need.
- The rest of each channel takes cells, so that the capture flops of ``A_DOUT`` and the tie cells of the constant
  SRAM inputs sit at the pins.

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
West   ``cross_in``, ``clk_fab``, ``rst_fab_n``                   308.90 .. 780.28     608.58 .. 723.66
East   ``cross_out``                                              150.12 .. 780.28     609.42 .. 722.82
=====  =========================================================  ===================  ===================

The crossing band is centred on 0.4 H (y = 666.04 um), between the STAT stack and the GRID pair on the west and
between the STATE stack and GRID2 on the east.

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
- Over every SRAM a macro grid of Metal5 straps (2 um wide, 20 um pitch, 10% a rail) crosses the macro's Metal4
  supply pins: ``VDD!`` and ``VDDARRAY!`` join VDD, ``VSS!`` joins VSS. The TopMetal1 straps pass over the macros
  and land on these straps.
- TopMetal2 is not used.

The densities start from the plan's sheet estimate (13 mV at an assumed 80 mW with 10% TopMetal1 and 5% Metal5) and
are refined from the IR map. The power-grid stage fails if any shape of VDD or VSS is cut off from its net, macro
pins included, and the later stages fail on any supply pin without a net.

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

``make checkfp`` holds the placed DEF and the settings to the floorplan and scan targets (utilization at most 60%,
keep-outs, channels, pin edges and spans, macro orientation and stacks, the nine chains and the layers), and
``make checkfp-selftest`` shows it failing on a copy with a narrowed channel and a pin over a macro.
