Global route: the SRAM channels (G1 to G8)
==========================================

The first global route on the placed and clock-tree database (55,796 placed cells, 40 um channels) overflowed
badly at every setting of the layer adjustments, and timing on the routes was far off:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 57905 tracks on 33512 gcell edges, 23519 edges short of tracks.
   [INFO GRT-9011] Tightest area (619.2, 878.4) (648.0, 907.2) um: 200% of what detailed routing can fill
   wns max -2.81

==================================  ==============  ==========
Adjustments Metal2/3/4/5            Overflow        WNS
==================================  ==============  ==========
0.65 / 0.5 / 0.15 / 0.15 (G1)       13,105          -2.81 ns
0.3 on every layer                  12,894          -3.96 ns
0.4 / 0.25 / 0.1 / 0.1              6,153           -2.33 ns
none (G2)                           863             -3.99 ns
==================================  ==============  ==========

Diagnosis
---------

A map of the overflow put nearly all of it inside the STAT channels, 100 to 200 um from their mouths, over the STAT
macros on Metal4 and Metal5, and in the 10 um west margin of the die. The worst path ran through nets of 0.2 pF,
about 1.1 mm of wire on a 0.3 mm span. Two causes stood out:

- The statistics datapath was placed behind the STAT stack, in the open core between STAT5 and the GRID pair (x < 800
  um, y = 460 to 780 um), and partly inside the channels. Wire estimates take the macros as transparent, but the
  routes from there to the channel pins go round the stack or over it, and the channels of the stack were joined to
  each other through the die's west margin.
- The mouth of a 40 um channel holds about 190 horizontal tracks on Metal3 and Metal5. Its two macros bring about
  210 signals out at ``TERMS`` = 3 (50 data inputs and 50 read data bits each, address and controls), with the clock,
  scan and reset nets of the capture flops on top. A wider channel alone (56 um, G4) did not help while the
  datapath stayed in and behind the channels.

Fixes
-----

======  =========================================================================  ========  ==========
Run     Change                                                                     Overflow  Tightest
======  =========================================================================  ========  ==========
G3      soft placement blockages between each stack and the GRID macros            2,779     140%
G4      channels 56 um, SRAM Metal5 straps at 40 um pitch, repair on the routes    330       -
G5      channels soft-blocked, the cells of the macro pins put back beside them    3,285     153%
G6      channels 80 um, GRID channel 80 um, crossing pins at 0.35 H                456       129%
G7      GRID channel 120 um; adjustments 0.3 / 0.05 / 0 / 0                        22        126%
G8      channels 84 um; adjustments 0.25 / 0 / 0 / 0                               1         125%
======  =========================================================================  ========  ==========

G3 to G5 took the datapath out of the channels and from behind the stacks: the channels then hold only the ties,
capture flops and hold buffers of the macro pins. That made the mouths the only limit, so the overflow of G5 is
higher than that of G4, where signals still escaped over the macros and along the die's edge. The channels were then
widened as far as the crossing bus allows: the STAT and STATE stacks now reach down to 668 um, and the crossing pins
moved from 0.4 H to 0.35 H (526.7 to 641.8 um) to stay clear of them. The GRID pair, whose 256 data pins are all used,
has a 120 um channel of its own. Timing on the global routes met after repair from G4 on.

The remaining overflow of G8 lay under the TopMetal1 via stacks, where Metal2 keeps three tracks in a gcell. Run R1
(``route_timing.rst``) routed with 0.2 on Metal2, left 22 such tracks, and still closed detailed routing with no
marker. The flow now uses no adjustment on any layer, and a stage that leaves any overflow stops before detailed
routing (0.1 and 0.05 on Metal2 left 1 and 4 tracks and stopped there).

What was not tried: a larger outline, which is fixed at RTL freeze, and Metal1 for signals inside the channels.
