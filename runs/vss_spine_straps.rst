VSS straps over the spine at mid-height (S3)
============================================

The VSS map of sign-off run S3 shows a step of about 1.6 mV across the whole spine at y = 875 um, and VDD shows
none. The record of that run (IR hot spots at virus load (S3), section Seen in the grid model) traced the step to
the analysis's grid model, which breaks each of the nine VSS TopMetal1 straps over the spine between the nodes at
873.18 and 880.74 um. We read the routed layout that S3 signed off to find out whether the database itself splits
those straps. It does not. Each strap is one shape with full via stacks on both sides of the break, like its VDD
neighbours, and the model departs from the database there.

What we read
------------

- The special nets of the routed DEF, parsed in Python, and the same shapes through odb, in the layout tool for its
  own database and in OpenROAD for the database that sign-off wrote from the DEF for its analysis. The two databases
  hold the same 698 supply shapes and vias in the window x = 860 to 1,760 um, y = 855 to 900 um, and the DEF has
  every one of those vias at the same place.
- The analysis's branch currents (``ir/VSS.current.csv`` and ``ir/VDD.current.csv``) and pin voltages
  (``ir/VSS.voltage.csv``) of S3, and its grid and IR logs.

The database
------------

The nine VSS straps over the spine stand at x = 880.78 to 1,743.98 um, 107.90 um apart. Each is a single TopMetal1
shape, 10.00 um wide, from y = 10.71 to 1,735.65 um. The routed DEF draws the strap at the central tap so:

.. code-block:: text

   NEW TopMetal1 10000 + SHAPE STRIPE ( 1312380 10710 ) ( 1312380 1735650 )
   NEW Metal5 0 + SHAPE STRIPE ( 1312380 873180 ) via5_6_10000_440_1_11_840_840
   NEW Metal5 0 + SHAPE STRIPE ( 1312380 880740 ) via5_6_10000_440_1_11_840_840

Between y = 860 and 895 um every one of the nine carries the same shapes, shifted in x. The table gives them for the
strap at x = 1,312.38 um beside the nodes that the analysis made on it.

==========  ====================================================  ==================================================
y (um)      Database                                              Sign-off grid model on TopMetal1
==========  ====================================================  ==================================================
863.73      TopVia1 (11 cuts) onto the Metal5 strap of the mesh,  node on the centre line, joined to the node at
            1.89 um wide, x = 875.78 to 1,964.78 um               873.18 above it
865.62      VSS rail with a via stack from Metal1 to TopMetal1    no node of its own, its TopVia1 lands on the node
                                                                  at 863.73
873.18      VSS rail with a via stack from Metal1 to TopMetal1    two nodes, 4.20 um west and 0.84 um east of the
                                                                  centre line, the east one joined to 863.73 and to
                                                                  the north end at 1,733.13 (859.95 um)
880.74      VSS rail with a via stack from Metal1 to TopMetal1    node on the centre line, joined to 888.30 only
888.30      VSS rail with a via stack from Metal1 to TopMetal1    node on the centre line, joined to 880.74 and
                                                                  895.71
==========  ====================================================  ==================================================

Every via stack has its five cut layers (``via1_2`` to ``via4_5`` at 10.00 x 0.44 um and ``via5_6`` with 11 cuts),
and the Metal5 pads of the stacks are filled out to 9.72 um. The VDD straps of the spine (x = 865.78 to 1,728.98 um,
one shape from 12.285 to 1,739.43 um) have the same stacks at 861.84, 869.40, 876.96, 884.52 and 892.08 um, and
TopVia1 onto their mesh strap at 882.63 um.

Nothing else sets these heights apart. STAT5 and STATE5 end at y = 877.78 um, between the two rails, but the nine
straps lie more than 80 um from both macros, and the SRAM grid reaches only 2 um beyond them. The channel mouth
above STAT5 (x = 774.56 to 814.56 um) holds a placement blockage only, and the crossing band (y = 615.95 um) is 257
um further south. The rails at 873.18 and 880.74 um both run from x = 798.72 to 1,999.20 um, one row short of the
two macros, like the rails below them. The grid check of S3 found every shape joined:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.

The grid model
--------------

On each of the nine straps the model has no branch from 873.18 to 880.74 um. Instead the node just east of the
centre line at 873.18 um is tied to the strap's north end by one branch of 859.95 um. At the sheet resistance that
the analysis sets for TopMetal1 (0.021 ohm a square) we reckon it at about 1.81 ohm. The strap just north of the
break carries almost nothing next to it. From S3:

.. code-block:: text

   TopMetal1,1312.3800,863.7300,TopMetal1,1313.2200,873.1800,8.812e-04
   TopMetal1,1312.3800,1733.1300,TopMetal1,1313.2200,873.1800,8.824e-04
   TopMetal1,1312.3800,880.7400,TopMetal1,1312.3800,888.3000,2.417e-05
   TopMetal1,1308.1800,873.1800,TopMetal1,1313.2200,873.1800,6.590e-07

============  ========================  ==========================  ========================
Strap x (um)  863.73 to 873.18 um (mA)  873.18 to 1,733.13 um (mA)  880.74 to 888.30 um (uA)
============  ========================  ==========================  ========================
880.78        0.344                     0.375                       25.7
988.68        0.484                     0.490                       18.0
1,096.58      0.607                     0.613                       1.8
1,204.48      0.765                     0.747                       1.0
1,312.38      0.881                     0.882                       24.2
1,420.28      0.685                     0.721                       31.5
1,528.18      0.525                     0.539                       1.4
1,636.08      0.360                     0.372                       0.4
1,743.98      0.242                     0.239                       5.4
============  ========================  ==========================  ========================

At 0.88 mA that branch of the central strap would drop about 1.6 mV. Between the first and the last of the nine
straps, the cell pins on the rail at 873.18 um read 4.53 mV on average (5.08 mV at worst, 308 pins) and those on the
rail at 880.74 um read 3.27 mV (3.73 mV, 354 pins). The VDD rails across the same heights read 4.07, 4.05 and
3.97 mV at 869.40, 876.96 and 884.52 um.

No other strap of either net has a branch longer than 20 um in the model. What the nine share is where their
midpoint falls. A VSS strap of the spine ends 0.63 um (the via's enclosure) beyond its first and last VSS rail, at
11.34 and 1,735.02 um. The core has 229 VSS rails, an odd count, so the midpoint lands on the middle one at 873.18
um, on a via stack. On no other strap does a via lie at the midpoint:

==========================================  =====  ==================  ========  ==================
Straps                                      Count  Shape y (um)        Midpoint  Model at midpoint
==========================================  =====  ==================  ========  ==================
VSS over the spine, x = 880.78 to 1,743.98  9      10.71 .. 1,735.65   873.18    via stack, broken
VSS over GRID2, x = 1,851.88 and 1,959.78   2      30.34 .. 1,735.65   882.995   no via, continuous
VSS over the stacks                         12     30.34 .. 1,721.02   875.68    no via, continuous
VDD over the spine, x = 865.78 to 1,728.98  9      12.285 .. 1,739.43  875.857   no via, continuous
VDD over GRID2, x = 1,836.88 and 1,944.78   2      20.34 .. 1,739.43   879.885   no via, continuous
VDD over the stacks                         13     20.34 .. 1,711.02   865.68    no via, continuous
==========================================  =====  ==================  ========  ==================

The 18 straps of the spine are the longest TopMetal1 shapes of the block, and they are the only ones on which the
model has nodes at the exact height of the midpoint. On VDD that node (875.857 um) falls between two stacks and is
joined both ways. On VSS it falls on the stack at 873.18 um, where the model has two nodes off the centre line and
leaves the branch to 880.74 um out. The link between the midpoint and the break is drawn from these 47 straps. We
did not look inside the analysis.

The database follows the grid script, which adds no strap, cut or keep-out at these heights, so no change to the
power-grid stage is needed. The VSS drop south of the midline is likely pessimistic, by an amount that no run has
measured.

Not checked
-----------

- No analysis was run on a grid whose straps end elsewhere, so the midpoint link is not shown by experiment.
- The pessimism was not measured. The 1.25 times row of the IR hot spot record keeps 16.28 mV to the limit with it.
- Only the window y = 855 to 900 um was read shape by shape. Over the whole height only the strap ends and the long
  branches of the model were compared.
