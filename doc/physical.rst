Gypsophila-CCM physical design notes
====================================

The block is laid out flat in IHP SG13G2 as one level, ``ccm``, with its 15 SRAMs in three groups: the STAT stack on
the west, the STATE stack on the east and the GRID macros in the south. The logic fills the spine between the stacks,
the crossing bus runs straight across a macro-free band at 0.35 H, and the supply enters at five TopMetal1 taps per
rail. The layout in force is that of run S19 (release 1.6), built with ``make final`` in ``build/flow`` from the
settings in ``flow/settings.tcl`` for the 150 MHz speed grade (``clk_pix`` at 6.666 ns) as the first part of
``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of ``63f5281``, and judged there under the release bars
with ``signoff/ccm.toml`` (133 MHz) and ``signoff/ccm_150.toml`` (150 MHz). Every check passed at both periods except
the sign-off record, which was then renewed on this layout. The release run S21 builds the layout again with the same
flow from a clean checkout of ``0038ced`` and judges it under the same bars. Release 1.1 changed the clock tree stage.
Release 1.2 placed the two crossing banks at their edges and changed the leaf drivers of the fabric tree (Crossing
stages at the edges). Release 1.3 changed the clock tree's leaf slew and cluster span, the hold and routed setup
margins and the long-net length, and added power recovery on the global routes (Power and area recovery on the 1.2
floorplan). Release 1.4 builds for the faster grade, drives each clock tree from a buffer at its pin and a root buffer
at the centre of its sinks, and pads hold only where the flow's margins are missed (section Speed grade). Release 1.5
changed only the RTL, so that the solver's refit ends once its last result is taken. Release 1.6 ends a refit with its
last grid write, repairs setup again after the power recovery, aims the setup repairs on the global routes at 0.20 ns,
keeps the routed repair's rounds of small gain and undoes an ECO repair that loses slack (Refit end and the bank
conflict). Macros, pins, grid and taps are still those of run R6 (release 1.0), and their figures name R6. The figures
of the other sections name the run that printed them, S9 and S11 for 1.2 and 1.3, S14 for 1.4, S15 for 1.5 and S19 for
1.6, and the runs are listed in Layout runs.

Speed grade
-----------

From release 1.4 the flow builds for ``clk_pix`` at 6.666 ns: ``constraints/ccm_flow.sdc`` sources
``ccm_func_150.sdc``, which sets ``pixel_period_ns`` and sources the specification's ``ccm_func.sdc``, so the two
functional modes differ in the pixel period alone (and the pixel reset's bound, which is one period). Every other
period, budget and uncertainty is the specification's. The same DEF and GDS are then judged twice.

Trial F1 took 1.3's RTL and flow to the new period before any other change (run record *The 150 MHz grade: trial*).
No endpoint fell below zero at global route, before or after repair, and a partial sign-off of the grade read
+0.086 ns of setup. The 204 endpoints below the routed margin of 0.40 ns before repair are register paths of the
datapaths with 18 to 40 levels. They met the period without pipelining or a floorplan change. Their wires' own RC
is 1 to 2% of the delay, but wire is 39 to 82% of the load on the five worst of them, and with pin loads alone
they would be 1.2 to 2.7 ns shorter, so placement does weigh on them (same record, section Wire load). The solver's
one-cycle divider step keeps +0.36 ns. The grade needed no change of the RTL, and the pixel latency stays 14 cycles.

The changes of 1.4 in the flow (run record *The 150 MHz grade: closure*, runs F2 to F5):

- Each clock port drives an ``sg13g2_buf_8`` placed at its pin, found from the port's pin shape, and that buffer
  drives a second one at the mean position of the clock's sinks, from whose output the tree is built. The chip sees
  10.2 to 11.0 fF at ``clk_pix`` and 11.7 to 12.1 fF at ``clk_fab`` in the Liberty models of 1.6 (1.3: 107.2 and
  24.7 fF). With the pin buffer alone the tree builder branched at the north edge and lost 0.2 ns of setup (run F2).
- Global routing, its repairs, power recovery and antenna repair form a stage of their own (``flow/groute.tcl``),
  whose database is kept, and each of its steps writes every setup endpoint below the routed margin with its depth
  and its cell and wire delay (``make endpoint-record``).
- The routed repair pads hold only at endpoints that miss the flow's margins. At 6.666 ns the layout tool's own
  padding of endpoints that met them narrowly took 315 hold cells (18 at 7.5 ns), and the hold cells came to 1,118.
- The fabric tree's leaves are found by query as the drivers of the ``clk_fab`` flops' clock pins. Matched by name
  after the new root, they had gone unchanged (run F4).
- The hold uncertainty is read from the constraints (``hold_uncertainty_ns``), not repeated in the settings.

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
the macros is 52.4% of the core, and that of run R17 (release 1.1) has 63,900 cells on 1,045,232 um2, 51.6%. Run S9
has 64,521 cells on 1,054,970 um2, 51.8%, run S11 (release 1.3) 60,954 cells on 1,021,179 um2, 51.1%, run S15
(release 1.5) 62,302 cells on 1,037,957 um2, 51.5%, and run S19 (release 1.6) 63,876 cells on 1,049,964 um2, 51.7%.
The routed floorplan check (``make checkfp-routed``) holds this figure within one point of 52%, and R6, R17, S10, S11,
S15 and S19 pass it.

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
- A soft blockage covers the core between each stack and the GRID macros on its side, one row clear of the macros.
  Wire estimates take the macros as transparent, so the placer had put the statistics datapath there, behind the
  stack, on routes that go round it. Since release 1.2 each blockage leaves a strip of ``crossing_strip`` (120 um)
  open along the west or east core edge, where the crossing banks stand (section Crossing bus). In run S9 they are
  x = 130.08 to 794.56 um, y = 372.68 to 755.22 um on the west and x = 2,003.20 to 2,479.68 um, y = 133.90 to
  755.22 um on the east.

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
S11:

=====  ======  ==========================  ==========================  ============
Chain  Flops   Links before, leaf/sibling  Links after, leaf/sibling   Last flop to
               /other, length              /other, length              its pin (um)
=====  ======  ==========================  ==========================  ============
0      1,015   506/123/385, 42,390 um      829/113/72, 37,543 um       849
1      1,016   232/153/630, 25,440 um      800/160/55, 31,769 um       529
2      1,016   244/97/674, 25,127 um       799/149/67, 34,803 um       1,549
3      1,016   280/192/543, 24,928 um      812/145/58, 32,703 um       877
4      1,015   336/204/474, 25,015 um      823/139/52, 30,727 um       754
5      1,016   313/172/530, 24,130 um      833/134/48, 30,202 um       1,370
6      1,016   348/220/447, 24,294 um      849/123/43, 28,257 um       620
7      1,016   536/175/304, 32,013 um      851/128/36, 31,953 um       2,112
8      274     126/78/69, 12,162 um        231/35/7, 6,832 um          1,792
=====  ======  ==========================  ==========================  ============

The links grow from 235.5 to 264.8 mm in all, and 6,827 of the 8,391 now join flops of one leaf (2,921 before). In
run S9 (release 1.2) they grew from 235.0 to 262.3 mm, and in run R17 (release 1.1) from 226.9 to 258.3 mm. The ninth chain is longer than in 1.1 (4,392 um of links),
because its flops now stand at both edges (section Crossing bus). A walk that kept the branch nearest the
``scan_out`` pin for last (run R10) ended the chains 110 to 820 um from their pins but made the links 308 mm long, so
the chains now end where the walk ends, and the repair buffers the one long net from the last flop to its pin.

That net is the price of the order, and ``make chain-ends`` measures it on the final database. In run S11 the last
flops stand 514 to 2,128 um from their ``scan_out`` pins. The nine paths hold 34 buffers with 250 um2 (0.03% of the
cell area), no hold cell and 11.0 mm of wire of their own (0.24% of the routed wire). In shift they keep 25.8 to
28.6 ns of setup slack at the slow corner and 0.26 to 1.02 ns of hold slack at the fast corner. Release 1.2 (S9) had
57 cells, 414 um2 and 13.5 mm, with 26.1 to 27.9 ns and 0.42 to 0.96 ns, and release 1.1 (R17) 49 cells, 359 um2 and
11.7 mm, with 26.3 to 28.5 ns and 0.25 to 0.85 ns. The shift clock has that much room and
the area is so small that neither the ``scan_out`` pins nor the chain ends are moved.

Placement and capture
---------------------

Each constant input first receives a tie cell of its own beside it. Global placement is timing driven, at a target
density of 0.60. Once placed, neighbouring ties of one kind are merged into groups of eight loads, each driven by the
tie nearest the group's centre. In runs S9 and S11 (one placement), as in R6, this turned 2,028 tie-low cells into 256 and 7,574 tie-high
cells into 1,024.

Each SRAM wrapper captures its read data in a bank of flops behind a clock gate, whose enable is the registered read
``read_pending`` (the RTL since commit ``a55424d``). The channels are soft-blocked, so global placement leaves these
cells outside them. The placement stage then puts the cells of the macro pins back one row off the pin edge, and
detailed placement legalizes them there:

- every cell behind each read data pin, up to six cells deep and ending at the capture flop, at the pin's x
- every tie whose loads are all macro pins, at the mean x of its loads
- each wrapper's ``read_pending`` register, beside the macro's clock pin at the middle of the pin edge

In runs S9 and S11 the stage moved 331 ties and 1,575 read data cells (332 and 1,575 in R6). The step for ``read_pending``
dates from run R3, when that register drove the enable of every capture flop along the edge. It now drives only the
clock gate's enable, and the stage leaves the gate where global placement put it, 17 to 113 um from its register in
run R6. The clock-tree
stage builds the gated clock into a tree of its own to the bank. On R6 the worst path from any ``read_pending``
register ends at the gate's enable with +3.13 ns in sign-off's timing of the slow corner (Closure on the locked
outline, section The read enable of the capture flops).

Detailed placement follows the stitching, and the placed design is timed in each mode in a session of its own with
that mode's constraints (``constraints/ccm_func.sdc``, ``constraints/ccm_shift.sdc``), with ideal clocks and
estimated wires. The stages through global placement fail on an unconstrained endpoint, on a constraint that matches
nothing, on an illegal macro and on an unconnected supply pin. Figures of run S9 (and S11), before the clock tree and hold
repair, beside the placement of R6:

===============================  ===============  =================  =================
Figure                           Synthesis        Placed, S9         Placed, R6
===============================  ===============  =================  =================
Cells                            48,377           53,784             53,673
Cells without buffers, ties      47,017           48,185             48,194
Buffers                          1,358            4,320              4,199
Inverters                        4,734            5,917              5,926
Flops                            8,400            8,400 (scan)       8,400 (scan)
Clock gates                      42               42                 42
Tie cells                        2                1,279              1,280
Cell area                        0.792 mm2        0.952 mm2          0.951 mm2
Utilization, cells and macros                     49.5%              49.5%
Setup slack, func / shift                         +0.41 / +16.50 ns  +0.09 / +16.75 ns
Hold slack, func / shift                          -0.59 / -0.59 ns   -0.56 / -0.56 ns
===============================  ===============  =================  =================

The synthesis cell area is the netlist's area less the macros. Of the 42 clock gates, one stands in each of the 15
SRAM wrappers. The hold misses lie on the SRAM inputs, which hold repair pads after the clock tree.

``make checkfp`` holds the placed DEF and the settings to the floorplan and scan targets: utilization at most 53%
(the planned 52% and one point), keep-outs, channels, pin edges and spans, macro orientation and stacks, the supply
sources on their straps, the nine chains and the layers. Run R6 passes all 13 items. ``make checkfp-selftest`` shows
it failing on a copy with STAT1 moved 15 um north and a pin over a macro, and on a sign-off configuration with one
source moved.

Crossing bus
------------

The crossing bus carries 136 bits from ``cross_in`` on the west edge to ``cross_out`` on the east edge through two
``clk_fab`` banks. Stage 1 (``u_crossing.stage1``) stands at the ``cross_in`` pins and stage 2
(``u_crossing.stage2``) at the ``cross_out`` pins, so the long run across the die between them has a whole 8 ns
cycle and each pin reaches its flop on a short wire. Nothing in the netlist says where the banks belong. In 1.0 and
1.1 the placer left both near the east pins, and each ``cross_in`` bit ran 1.6 to 1.8 mm inside the block before
its first flop (Crossing stages at the edges).

Before global placement, the placement stage (``flow/place.tcl``) finds each bank by name and gives it a region at
its core edge, centred on its pins. The region's members stay inside it, and the legalizer keeps every other cell
out. The sizes come from ``flow/settings.tcl``, rounded to sites and rows:

=========================  ===========  ===============================================================
Item                       Size (um)    Derivation
=========================  ===========  ===============================================================
Bank                       8,637 um2    136 flops of 63.5 um2
Depth                      90.24        ``crossing_depth`` of 90 um, 188 sites
Height                     192.78       8,637 um2 at ``crossing_density`` 0.5 over 90.24 um is 191.4 um,
                                        rounded up to 51 rows
Gap to the core edge       20.16        ``crossing_gap`` of 20 um, 42 sites
Open strip                 120          ``crossing_strip``, gap and depth (110.40 um) and 9.6 um to the
                                        side blockage
=========================  ===========  ===============================================================

Regions of runs S9 and S11, with the pins that they face:

=======  =============  ==================  ======================  ==================
Bank     Pins           Pins, y (um)        Region, x (um)          Region, y (um)
=======  =============  ==================  ======================  ==================
Stage 1  ``cross_in``   558.60 .. 672.00    30.24 .. 120.48         517.86 .. 710.64
Stage 2  ``cross_out``  559.44 .. 672.84    2,489.28 .. 2,579.52    521.64 .. 714.42
=======  =============  ==================  ======================  ==================

The gap is there because of that legalizer rule. A region flush with the edge (run X1) covered the pins' whole
neighbourhood, so the port buffers and most hold cells of the inputs were pushed to its north and south ends, and 12
paths from pin to flop ran 300 to 332 um. With the region 20 um off the edge the port buffers sit beside their pins.

``make crossing-report`` measures the banks and the routed wire on the final DEF. The wire is taken along each net's
routing from the driving pin to the next pin on the path. In run S11:

============================  ======  ======================  =========  ==========  ========
Path                          Paths   Worst route (um, bit)   Mean (um)  Repeaters   Limit
============================  ======  ======================  =========  ==========  ========
``cross_in`` to stage 1 D     136     205.68 (65)             118.86     up to 4     300 um
Stage 2 Q to ``cross_out``    136     124.56 (125)            77.44      up to 1     300 um
Stage 1 Q to stage 2 D        57      2,549.69 (39)           2,461.11   up to 5     none
============================  ======  ======================  =========  ==========  ========

In S9 the same paths ran up to 224.34, 141.48 and 2,556.11 um, with up to 2, 2 and 8 repeaters.

Every flop of both banks stands within 110.40 um of its core edge, against the limit of 150 um. In 1.1 (S7) the
farthest flops stood 1,936 and 766 um from their edges, and the worst paths ran 2,016 and 808 um. The report traces
the long run for 57 bits only in S11 (68 in S9), as the others pass an inverter. In S11's sign-off timing the run from
stage 1 to stage 2 keeps 2.59 ns of setup slack at the slow corner (2.72 ns in S9). The inputs are short, so hold
repair pads them with 155 hold cells on the 136 paths from ``cross_in`` to stage 1 (174 in S9), the largest group in
``make hold-report``. These paths keep 0.12 ns of hold slack at the fast corner and 2.62 ns of setup slack at the
slow one.

The placement has four consequences for the rest of the layout:

- The fabric tree serves two groups 2.3 mm apart from one trunk. In S11 it runs from the west pin to its first
  branch at (1,257.8, 708.8) um, 213 um from the core centre, and from there about 1.2 mm west to stage 1 and 1.3 mm
  east to stage 2. On the routed layout its skew is 66, 42 and 26 ps at the slow, typical and fast corners (71, 49
  and 40 ps in S9), within the 0.15 ns that ``make clock-report`` allows, and its latency 1.208 .. 1.274 ns at the
  slow corner, against 0.868 .. 0.882 ns in 1.1 (section Clock trees). At virus load its 55 buffers draw 0.60 mW in
  S11's sign-off power, against 0.59 mW for the 48 of S9 and 0.56 mW for the 47 of 1.1 (S7).
- The ``clk_fab`` reset synchronizer ``u_reset_fab`` stands near the core centre, between the two banks, with
  ``stage1`` at (1,320.48, 680.40) um and ``stage2`` at (1,338.72, 676.62) um in S11 (cell origins in the final DEF). Its
  release from ``stage2`` reaches the reset pins of all 272 crossing flops, about 1.2 mm away on either side.
  Sign-off times it as recovery and removal against ``clk_fab``. In S11 the worst recovery slack is 4.64 ns at the
  slow corner and the worst removal slack 0.57 ns at the fast corner, both on stage 2 (3.85 ns on stage 1 and
  0.61 ns in S9). Its ``stage1`` is the
  first ``clk_fab`` sink at every corner, and a stage 1 flop the last.
- The ninth scan chain holds the 274 ``clk_fab`` flops of both banks and the synchronizer. In S11 it starts at
  ``u_reset_fab.stage2``, 1,094 um from its ``scan_in`` pin, and ends at ``u_crossing.stage1[2]`` on the west edge,
  1,792 um from its ``scan_out`` pin on the south edge (1,078 um in 1.1). After ordering, 231 of its 273 links join
  flops of one leaf, 35 join sibling leaves and 7 others, 6,832 um in all against 6,616 um in S9 and 4,392 um in 1.1.
  The path from the last flop holds 5 buffers and 1,823 um of its own wire, and keeps 25.87 ns of setup slack in
  shift at the slow corner and 1.02 ns of hold slack at the fast corner.
- The IR map of the virus run (66.0 mW in S11's sign-off) has its worst drops in the spine south of the middle,
  where 1.1's and 1.2's hot spots lay. The worst static drop is 5.38 mV (0.45%) on VDD at (1,356.7, 332.3) um, about
  590 um from the nearest tap, and 5.88 mV (0.49%) on VSS at (1,281.8, 26.8) um, about 740 um from it. Release 1.2 had
  5.48 and 6.10 mV (S10), release 1.1 5.76 and 6.00 mV (S7). The banks at the edges see at most 3.20 mV on VDD and
  3.27 mV on VSS (both stage 1). At 1.25 times the load the worst drop is 7.35 mV, below the 12 mV at which a spot is
  cleared (section ECO).

What release 1.2 gave away against 1.1 elsewhere (clock tree power, ``clk_pix`` insertion delay, the hold cells on
the SRAM inputs) is listed in Crossing stages at the edges, section Not met, and worse than 1.1. Release 1.3 took the
clock tree power, the insertion delay and most of the hold cells back (Power and area recovery on the 1.2 floorplan).

Clock trees
-----------

``flow/cts.tcl`` starts on the placed database with both corners' Liberty loaded, slow and fast, SRAMs included.
Every port that switches gets a buffer that later repairs keep (373 ports), and design repair splits long nets
and keeps 15% of every slew and load limit in hand. The SRAM views give the read data's load limit in
farads where the unit is pF, so the flow reads copies with the kit's 0.064 pF, written to the build folder by the
Makefile.

From the tree on, the stage's estimates follow the extraction rules, as the routing stage's do. The flow's own clock
wire values are Metal4's (0.63 ohm/um, 0.17 fF/um), and on them release 1.0's tree met 323 ps of skew before routing
and 543 ps once extracted, because routing added 0.18 to 0.45 ns to a sink, unevenly: the clock nets route mostly on
Metal2 and Metal3, with a via stack at every sink (Clock skew and scan hold on release 1.0). On the rules' estimates
routing adds 18 to 50 ps a level and at most 94 ps on any net, where it had added up to 127 ps. Design repair before
the tree keeps the flow's values: on the rules' estimates it left most crossing inputs as single 1.8 mm wires (run
R11). It splits nets longer than 600 um since release 1.3 (400 um before): on the crossing bus, whose bits toggle
every cycle at virus load, that is four repeaters a bit instead of six (runs Y2 and Y4).

Both trees are built in one call with ``sg13g2_buf_2``, ``_4`` and ``_8``, at most 8 sinks a cluster, the library's
fanout limit, and 0.3 ns of skew as the bound. The clusters themselves are driven by ``sg13g2_buf_2`` or ``_4``.
With free cluster drivers the builder had driven 304 of 1,092 ``clk_pix`` clusters with ``sg13g2_buf_8``, and the
tree drew 11.30 mW at virus load against 10.50 mW in 1.0 (run R14). Without those and without the trunks'
``sg13g2_buf_16`` the trees drew 10.98 mW in 1.1 (run R17) and 11.28 mW in 1.2 (S9).

Left to the libraries' pace, the leaves aimed at 94 ps at the registers, and the ``clk_pix`` clusters held six sinks
on average (1,351 leaves for 8,141 sinks in S9). Since release 1.3 the leaves aim at 0.13 ns (``cts_max_slew``) and
a cluster may span 200 um (``cts_cluster_diameter``). The leaves then fill up to the fanout limit (1,269 leaves in
S11), and both trees together need 1,715 buffers against 1,802, most of the new ones ``sg13g2_buf_2``. A slower leaf
slew alone spreads the arrivals, and wider clusters alone cost buffers (tree probes T1 to T13 in Power and area
recovery on the 1.2 floorplan). The buffers that drive a single load, which balance ungated branches and lone clock
gates against the deeper gated subtrees, did not go away: on the tree stage's database ``make clock-causes`` counts
149 of them in the ``clk_pix`` tree of S11 against 123 in S9, 25 of them driving one clock gate alone (5 in S9). The trees draw
9.97 mW at virus load in S11. No buffer distance is given, because the tree builder buffers the long wire from a port
on its own (Clock tree: buffer distance and the test-pin delays). ``clk_pix`` has one tree over every register, clock
gate and the 15 SRAM clock pins, with the branches behind the 42 clock gates balanced against the rest. In run S11
its root ran from the north pin through one buffer to (1,267.4, 973.4) um, 136 um from the core centre, and branched
there. Since 1.4 the flow places the pin buffer at (1,369.0, 1,731.2) um and the root buffer at the mean of the
8,141 sinks, (1,461.9, 1,027.1) um in S19 ((1,452.3, 1,008.4) um in S15), and the tree branches at its output,
316 um from the core centre.

The fabric tree ran from the west pin through two buffers to (1,257.8, 708.8) um in S11, 213 um from the core
centre, and branched there towards the two banks, about 1.2 mm west and 1.3 mm east (section Crossing bus). In 1.1
both banks stood near the east pins and the tree branched first at (1,801.7, 693.6) um. In S19 its pin buffer stands
at (17.6, 672.8) um and its root buffer at (1,304.9, 615.6) um, the mean of the 274 flops between the two banks, and
the tree branches after one more buffer at (1,258.3, 618.0) um ((1,278.5, 652.0) um in S15). Once the tree is built,
the stage changes the fabric tree's leaf drivers from ``sg13g2_buf_4`` to ``sg13g2_buf_2`` (20 of 35 in S19, 26 in
S15), found as the drivers of the fabric flops' clock pins. The banks are
packed in their regions, so each cluster spans a few microns, and ``sg13g2_buf_4`` draws about a fifth more at
125 MHz with every crossing bit toggling. All leaves change alike, so the tree stays balanced. The builder keeps its
full buffer list, because a fabric tree built from ``sg13g2_buf_2`` and ``_4`` alone (runs R12 and R15) left its
pin driving 1.8 mm of wire to the first buffer.

Figures of the tree builder, on estimated wires at the slow corner, before the fabric tree's leaves are changed:

========  ==========  ===========  ===========  ===========  =========  ==========================
Run       Clock       Sinks        Leaf         Depth        Skew       Latency
                                   buffers
========  ==========  ===========  ===========  ===========  =========  ==========================
S19       clk_pix     8,141        1,274        7 .. 10      307 ps     1.648 .. 1.954 ns
S19       clk_fab     274          35           5            65 ps      1.174 .. 1.238 ns
S15       clk_pix     8,141        1,212        7 .. 11      332 ps     1.666 .. 1.997 ns
S15       clk_fab     274          35           5            47 ps      1.193 .. 1.240 ns
S11       clk_pix     8,141        1,269        7 .. 9       322 ps     1.788 .. 2.109 ns
S11       clk_fab     274          43           5            47 ps      1.214 .. 1.261 ns
S9        clk_pix     8,141        1,351        8 .. 10      312 ps     1.873 .. 2.186 ns
S9        clk_fab     274          38           4 .. 5       38 ps      1.226 .. 1.264 ns
========  ==========  ===========  ===========  ===========  =========  ==========================

Most of the ``clk_pix`` tree's skew is the SRAM clock pins, which the tree builder hangs on
shorter branches. We leave them early. Their data inputs hold 0.36 to 0.41 ns after the clock at the fast corner
(``A_DIN`` in the kit's Liberty), against about 0.23 ns of clock to output of the launching flop, so an input
launched by a flop clocked with its macro needs about 0.2 ns of delay. ``make clock-causes`` sets each macro's clock
pin against the registers that launch into it and capture from it (``sram_clock.rpt``). The registers' arrival minus
their macro's, the mean over all of them and the range of the means by macro, on the routed layouts:

======  ======  ====================  ====================  ========================  ========================
Run     Corner  SRAM clock pins (ns)  Flops (ns)            Launching registers (ns)  Capturing registers (ns)
======  ======  ====================  ====================  ========================  ========================
S9      slow    1.894 .. 2.122        2.043 .. 2.273        0.168 (0.041 .. 0.269)    0.183 (0.041 .. 0.287)
S9      fast    0.762 .. 0.858        0.798 .. 0.968        0.044 (-0.002 .. 0.099)   0.079 (0.022 .. 0.121)
S11     slow    1.787 .. 2.003        1.961 .. 2.167        0.201 (0.055 .. 0.268)    0.211 (0.029 .. 0.292)
S11     fast    0.686 .. 0.776        0.729 .. 0.858        0.072 (0.034 .. 0.109)    0.088 (0.034 .. 0.118)
======  ======  ====================  ====================  ========================  ========================

The macros now stand a little further ahead of their launching registers, which took the hold cells on their inputs
from 798 to 515, but far from the 0.2 ns at the fast corner that would spare most of them. The read data, which
launches at the macro's clock, keeps more than 1 ns of setup slack. A lead of the macros' clocks in the tree (runs Y3 and Y7) took the hold cells on the
SRAM inputs from 515 to 454 at best but broke the 400 ps of skew that release 1.3 allows, so it was not kept.

Once the tree is built the chains are ordered along it (section Scan). Then ``::clock_tree_built`` is set and the
flow constraints are read again, so that the port budgets count from the tree's mean arrival. The test pins take a
delay from each clock with ``-add_delay``, so their ideal-clock delays are removed first, or they stay beside the new
ones. Setup is repaired with a 0.05 ns margin. On the rules' estimates that repair takes repeaters off long nets
(4,029 in run R13), and the crossing inputs were left as 1.6 mm wires from one buffer near the west pins, whose
current all enters there. Design repair therefore splits long nets again before hold is repaired, at both corners at
once. The hold margin is set by class from the slack correlation on the 1.2 layout (Slack correlation: the flow
against sign-off): the nominal extraction reads the worst percent of the SRAM inputs and of the crossing's first
stage about 0.10 ns better than sign-off at the fast corner, and flop to flop paths 0.05 ns better. Every repair pads
to 0.06 ns, and the SRAM clock pins and the stage-1 flops' clock pins carry 0.04 ns more hold uncertainty in the
flow's sessions (``hold_margin_by_class``), so that their paths are padded to 0.10 ns. Until 1.2 every endpoint was
padded to 0.10 ns.
The stage then legalizes and writes a timing report for each mode and corner, one session each
(``flow/report.tcl``).

On the routed database (run S19, extracted wires), over every flop and SRAM clock pin of ``clk_pix`` (8,141 pins, 15
of them SRAMs) and the 274 flops of ``clk_fab``, late arrival without derates (``make clock-report``), with run S15's
figures beside them:

========  ==========================  ===============  ==========================  ===============
Corner    clk_pix latency, S19        Skew, S19 (S15)  clk_fab latency, S19        Skew, S19 (S15)
========  ==========================  ===============  ==========================  ===============
slow      1.651 .. 2.009 ns           359 (360) ps     1.136 .. 1.211 ns           76 (69) ps
typical   1.001 .. 1.262 ns           262 (244) ps     0.689 .. 0.760 ns           71 (74) ps
fast      0.632 .. 0.832 ns           200 (176) ps     0.442 .. 0.510 ns           68 (74) ps
========  ==========================  ===============  ==========================  ===============

The specification's 0.6 ns of skew and 3.0 ns of insertion delay for ``clk_pix`` hold at every corner, and so does the
0.15 ns of skew that the report allows ``clk_fab``, whose banks stand 2.3 mm apart. At the slow corner the edge leaves
the root buffer, where the tree branches, 0.41 ns after the pin (0.46 ns in S15). The last sink arrives at 2.009 ns,
within the 2.3 ns that release 1.4 allows, and the first, an SRAM clock pin, at 1.651 ns, each about 0.01 ns earlier
than in 1.5. The ``clk_pix`` skew is therefore about that of 1.5 at the slow corner and wider at the typical and fast
corners, and the ``clk_fab`` skew is wider at the slow corner and narrower at the others. The ``clk_fab`` tree reaches
its sinks about 0.09 ns earlier than in 1.5 at the slow corner. ``make clock-causes`` lists every sink and tree level
behind these figures, and each SRAM clock pin against its registers.

Hold cells of the final database by the pins that they feed (``make hold-report``, fast corner):

=====================  ================  ================  ================  ===============  ===============  ===============  ===============
Class                  1.0 (R6)          1.1 (R17)         1.2 (S9)          1.3 (S11)        1.4 (S14)        1.5 (S15)        1.6 (S19)
=====================  ================  ================  ================  ===============  ===============  ===============  ===============
Scan path              1,268             65                48                19               9                8                9
Functional data        654               1,195             1,436             204              156              148              138
SRAM inputs            618               448               798               515              599              498              436
Reset and test pins    0                 4                 0                 0                1                0                0
Output ports           0                 35                38                11               55               0                0
Mixed                  276               22                7                 16               12               21               9
Total                  2,816, 24,008     1,769, 14,452     2,327, 21,230     765, 9,268 um2   832, 10,369 um2  675, 8,823 um2   592, 7,920 um2
                       um2               um2               um2
=====================  ================  ================  ================  ===============  ===============  ===============  ===============

The scan class fell to 5% of 1.0's in 1.1, because consecutive flops of a chain share a leaf, and stays small. In
1.3 the functional class fell from 1,436 to 204 cells. The largest groups of 1.2 stood between register banks behind
different clock gates, whose branches parted seven levels up (237 cells between the apply unit's coefficient slopes
and step registers, six groups of 43 to 74 from the live configuration to the solver), and paid for the derates on a
long uncommon path and the 0.10 ns margin. With the margin at 0.06 ns and a tree with fewer levels, the largest group
left is the crossing inputs, 155 cells on the 136 paths from ``cross_in`` to stage 1 (174 in S9), which carry the
0.10 ns of their class; no pair of gated banks carries more than 10. The SRAM inputs keep about one cell on each data
input (section Clock trees), 515 in all, of which 518 cells reach ``A_DIN`` and 13 ``A_ADDR``, mixed cells included.
Where the clock gates of a pair stand in the tree is left to the tree builder, and these counts move with it from
layout to layout. In 1.6 the SRAM inputs take 62 fewer cells than in 1.5, and the output ports none, as in 1.5. The
crossing inputs take 138 cells on their 136 paths, and of all hold cells 444 reach ``A_DIN`` and 1 ``A_ADDR``, mixed
cells included (508 and 11 in 1.5).

Routing
-------

``flow/groute.tcl`` and ``flow/route.tcl`` route signals on Metal2 to Metal5. Metal1 carries pin access only, TopMetal1 only the grid, and
TopMetal2 nothing. The tracks are those of the floorplan (0.48 um in x, 0.42 um in y on Metal1 to Metal5), on the
cells' grid.

- The estimates on the global routes follow the extraction rules, which the stage loads before global routing
  (since run R6).
- Global routing uses the full capacity of every layer. The channel mouths need Metal3 and Metal5 at their full
  capacity, and any adjustment left overflow there or under the TopMetal1 via stacks (Global route: the SRAM
  channels). The stage reads the router's final congestion table and stops on any overflow that is left.
- Global routing and its repairs form a stage of their own since release 1.4 (``make groute``), so that a change
  is judged on the global routes before detailed routing starts. Before and after each of its repairs it writes the
  worst path of every setup endpoint below the routed margin with its logic depth and its cell and wire delay, and
  ``make endpoint-record`` reports them by class and unit.
- Timing is repaired on the global routes, in an incremental session of the router. Since release 1.6 both setup
  repairs there aim at 0.20 ns (``groute_setup_margin``), the flow's 0.05 ns margin and 0.15 ns for what the routed
  extraction reads below the global routes. On 1.6's layout the routed extraction read -0.065 ns before the routed
  repair, 0.32 ns below the global routes after power recovery.
- Power is recovered on the repaired global routes (since release 1.3): cells on paths whose setup slack at the slow
  corner is above 0.40 ns are sized down, and buffers that do not pay taken out, as long as that margin stays. Design
  repair, setup repair (since release 1.6) and hold repair then run again behind it, because the limit repair buffers
  high-fanout nets without regard to their slack. In run Y4 it resized 1,338 cells, 1,055 of them down, and gave
  back 0.10 mW and 2,007 um2 against the same flow without it (run Y6), for 0.13 ns of setup slack at sign-off. The
  stage stops if the worst setup or hold slack is below -0.1 ns before it starts detailed routing.
- Antennas are repaired on the global routes with ``sg13g2_antennanp`` diodes at a 30% margin, and the detailed
  router cures the rest with jumpers.
- After detailed routing, timing is repaired on extracted wires in rounds that route and extract again, keeping 15%
  of the slew and load limits in hand. The repair reads the nominal extraction, and sign-off read the worst setup
  endpoint 0.08 to 0.16 ns below the repair's last figure on the layouts of S10, Y1 and S11, 0.26 to 0.28 ns below
  it on the 1.4 layouts at 6.666 ns (Slack correlation: the flow against sign-off), 0.28 ns on 1.5's and 0.26 ns on
  1.6's. The gap lies in the cells, which slow down under the 12% of extra load at which sign-off times the slow
  corner, and in the launching clock; the wires' own delay changes by a few picoseconds. The repair aims at 0.40 ns of
  setup slack, which left 0.28 to 0.31 ns at sign-off at 7.5 ns and 0.13 to 0.18 ns on the 1.4 layouts at 6.666 ns.
  Since 1.6 it keeps rounds of small gain and may take up to six (see ``tools/``). On 1.6's layout it kept two rounds,
  to +0.386 ns, undid a third that gained too little, and left +0.128 ns at sign-off at 6.666 ns, above the grade's
  0.05 ns. Until 1.2 it aimed at 0.45 ns. Since 1.4 its hold step pads only endpoints that miss the flow's margins:
  the layout tool's own padding of endpoints that meet them narrowly took 315 hold cells on the first 1.4 layout
  (run F3), and 18 on 1.3's. This repair may spend 20% of cell area for 1% of the period (``routed_area_per_period``),
  since the core has room.
- Fill is plain ``sg13g2_fill_*`` cells, placed once the repairs are done. Decap cells break rule M1.b.
- The stage fails on any router marker, antenna violation or open that is left, and writes the database and the DEF
  before extraction, which drops the router's patches.

The estimates follow extraction because of run R5 (Closure on the locked outline). The capture flops of GRID2 stand
along its pin edge up to x = 2,600 um, and the coefficient lanes that read them lie near x = 1,000 to 1,200 um. With
the per-layer wire estimate the repair on the global routes saw these nets 1.46 ns faster than extraction did and
left them alone. The repair on extracted wires then gained only 0.07 ns, and R5 missed setup by 0.83 ns at the slow
corner. A higher price of period in area alone gave exactly the same round. With the rules loaded, the repair on the
global routes mends these nets while cells can still move.

Results of run S19 (the routing stages of ``make signoff``, flow extraction, the grade's constraints unless a row
says otherwise), with the counts of ``make cell-classes``:

==============================  ==================================================================
Figure                          Value
==============================  ==================================================================
Global route overflow           0 before and after repair and after power recovery
Global route, worst setup       -0.34 ns before repair, +0.31 ns after, +0.25 ns after recovery
Global route, worst hold        +0.02 ns before repair, +0.06 ns after
Detailed route                  0 markers, 0 antenna violations, 0 wiring faults
Cells (without fill)            63,876, of them 1,649 clock tree buffers, 6,173 repair buffers,
                                592 hold cells (441 of them delay cells) and 3,867 ties
Cell area                       1,049,964 um2, 51.7% of the core with macros
Fill cells                      177,002
Setup, slow, 150 MHz / 133 MHz  worst +0.16 ns / +0.99 ns
Hold, worst, fast               +0.05 ns
==============================  ==================================================================

Release 1.5's layout (run S15) had 62,302 cells on 1,037,957 um2, 51.5% with the macros, and +0.10 ns / +0.93 ns of
setup and +0.08 ns of hold in the same report, with -0.24 ns before repair on the global routes. The 1.6 layout has
1,574 cells and 12,008 um2 more than 1.5's. Logic cells and inverters account for 1,606 cells and 14,210 um2 of that,
and clock tree buffers for 89 more cells, against 83 fewer hold cells (904 um2 less), 31 fewer repair buffers
(1,709 um2 less) and 9 fewer ties. Run S19 built this layout, and the release run S21 builds it again from a clean
checkout.

ECO
---

``make eco`` runs ``flow/eco.tcl`` on the routed database, between routing and the final layout. It reads the slow
and fast Liberty with the routing stage's slow and fast parasitics (capacitance scaled by 1.12 and 0.88, as sign-off
does) and times the flow's constraints with the clock trees built. It fixes two kinds of fault:

- endpoints that the routed repair left below zero in setup or hold, repaired with the flow's margins (0.05 ns setup,
  0.06 ns hold). Fill is removed and every placed cell locked, so that only new and resized cells move into the rows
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
after. Since release 1.6 it then compares its worst setup and hold with those before. Where one ends below zero and
below where it began, and no strap was laid, the repair is undone and the routed database and its parasitics go on
unchanged. Run E1 read R6, and the same stage read the layouts of runs R17, S9, S11, S15 and S19, and none of them
found anything to fix:

.. code-block:: text

   R6    before   worst setup +0.235 ns (0 endpoints below 0), worst hold +0.125 ns (0 below 0)
   R17   before   worst setup +0.264 ns (0 endpoints below 0), worst hold +0.140 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged
   S9    before   worst setup +0.357 ns (0 endpoints below 0), worst hold +0.121 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged
   S11   before   worst setup +0.237 ns (0 endpoints below 0), worst hold +0.100 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged
   S15   before   worst setup +0.098 ns (0 endpoints below 0), worst hold +0.076 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged
   S19   before   worst setup +0.158 ns (0 endpoints below 0), worst hold +0.070 ns (0 below 0)
         nothing to fix: the routed database goes on unchanged

On R5 the same stage had mended 158 of 163 failing endpoints. A class of that size is more than an ECO round should
carry, and its cause was mended in the routing stage instead (Closure on the locked outline, section E1). A variant
that repaired every endpoint below 0.27 ns of setup or 0.065 ns of hold on the scaled extraction (run Y2a) inserted
3,472 buffers in one round and left setup worse, so the stage still repairs only what is below zero.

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
