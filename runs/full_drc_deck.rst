The kit's whole DRC deck and its density rules (D1 to D6)
=========================================================

The sign-off command runs the kit's main DRC rules on every run, and leaves the extra rules and the density rules
out at this size, at a release too. Both were run once with the configuration's deck set switched to the whole deck,
``signoff run signoff/ccm.toml -D decks=full --only drc -j 4 --out DIR`` (``signoff/decks/full.toml``: extra rules
and density on). D1 read the layout of release 1.1 (the files of run S7) as a first look, and D2 the release layout
of 1.2 (the files of run S9, which S10 built again identically). D1 was stopped after 100 minutes, with every rule
file written but before the command's own report; D2 ran to the end in 85 minutes beside other runs.

Rules and markers of D2, by the deck's report files (``drc/*.lyrdb`` of the run's folder):

=================================  ======  =======  ===============================================
Part of the deck                   Rules   Markers  Run time
=================================  ======  =======  ===============================================
Main rules, front end and wells    50      0        12 minutes
Main rules, back end               540     0        11 minutes
Extra rules (six parts)            272     0        16 to 68 minutes a part, one core each
Density                            20      103      38 minutes
=================================  ======  =======  ===============================================

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 5115 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1304.88, 875.07) in ccm
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1304.88, 875.07) in ccm
           fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 ...
           ...
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1304.88, 875.07) in ccm
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The three items that passed are the GDS against the database (no shape missing, no cell different) and the deck
itself (862 rules and the density table ran). Every marker is a minimum-density rule of the unfilled block:

==============  ==========  ================  ==========================================================
Layer           Density     Kit's bounds      Markers
==============  ==========  ================  ==========================================================
Activ           32.64%      35% to 55%        AFil.g (global minimum), 1
GatPoly         24.62%      at least 15%      none
Metal1          25.60%      35% to 60%        M1.j (global minimum), 1; M1Fil.h (800 um windows), 9
Metal2          14.82%      35% to 60%        M2.j, 1; M2Fil.h, 22
Metal3          18.93%      35% to 60%        M3.j, 1; M3Fil.h, 20
Metal4          17.97%      35% to 60%        M4.j, 1; M4Fil.h, 20
Metal5          14.90%      35% to 60%        M5.j, 1; M5Fil.h, 24
TopMetal1       17.56%      25% to 70%        TM1.c (global minimum), 1
TopMetal2       0.00%       25% to 70%        TM2.c (global minimum), 1; the layer is the chip's
==============  ==========  ================  ==========================================================

No maximum-density rule has a marker, neither over the block nor in any 800 um window, and Activ meets its window
minimum of 25% everywhere. D1 on 1.1's layout gave the same rules with 8, 22, 19, 20 and 24 windows on Metal1 to
Metal5 and no marker in the main or extra rules that it finished.

The block is therefore handed over unfilled, and the chip's fill covers it (Gypsophila-CCM integration notes,
section Fill and density). A minimum-density marker is mended by that fill; a maximum-density marker would have had
to be fixed in the layout, and there is none. The release sign-off (S10) runs the main rules, with no marker.

Not checked: the inside of the kit's SRAM macros, which the deck takes as black boxes, and the density that the
chip's fill will give, which only the chip can check.

D3: release 1.3
---------------

D3 is the same command on release 1.3's GDS (the files of a build of commit ``0f2111a``'s flow, whose GDS equals
S11's, SHA-256 ``2940d517...``), four threads beside other runs, 68 minutes. The 862 rules of the main and extra decks
gave no marker: front end 41 and wells 9 (10 and 9 minutes), back end 540 (9 minutes), and the six extra parts 179,
1, 1, 1, 2 and 88 rules (14 to 56 minutes, one core each). The density rules gave 104 markers, all of them
minimum-density rules of the unfilled block:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 4102 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1304.88, 875.07) in ccm
           fail rule/M1Fil.h: 10 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 ...
           ...

==============  ==========  ================  ==========================================================
Layer           Density     Kit's bounds      Markers
==============  ==========  ================  ==========================================================
Activ           32.54%      35% to 55%        AFil.g (global minimum), 1
GatPoly         24.79%      at least 15%      none
Metal1          25.39%      35% to 60%        M1.j (global minimum), 1; M1Fil.h (800 um windows), 10
Metal2          14.68%      35% to 60%        M2.j, 1; M2Fil.h, 22
Metal3          18.47%      35% to 60%        M3.j, 1; M3Fil.h, 20
Metal4          17.95%      35% to 60%        M4.j, 1; M4Fil.h, 20
Metal5          15.26%      35% to 60%        M5.j, 1; M5Fil.h, 24
TopMetal1       17.56%      25% to 70%        TM1.c (global minimum), 1
TopMetal2       0.00%       25% to 70%        TM2.c (global minimum), 1; the layer is the chip's
==============  ==========  ================  ==========================================================

Against D2 one more Metal1 window falls below 25%, and no maximum-density rule has a marker. The release sign-off
(S11) runs the main rules, with no marker.

D4 and D5: release 1.4
----------------------

D4 started on the GDS of run F4 and was stopped when F5 replaced that layout. D5 is the same command on release
1.4's GDS (the files of a clean build of commit ``916d60f``, whose DEF and GDS equal F5's and S13's, SHA-256
``3b6d4ecb...``), four threads beside the sign-off runs, 73 minutes. The main and extra decks gave no marker in any of
their parts (front end, wells, back end and the six extra parts, 0 items in each report). The density rules gave 103
markers, all of them minimum-density rules of the unfilled block:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 4384 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1304.88, 875.07) in ccm
           fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 ...
           ...

==============  ==========  ================  ==========================================================
Layer           Density     Kit's bounds      Markers
==============  ==========  ================  ==========================================================
Activ           32.62%      35% to 55%        AFil.g (global minimum), 1
GatPoly         24.70%      at least 15%      none
Metal1          25.53%      35% to 60%        M1.j (global minimum), 1; M1Fil.h (800 um windows), 9
Metal2          14.63%      35% to 60%        M2.j, 1; M2Fil.h, 22
Metal3          18.57%      35% to 60%        M3.j, 1; M3Fil.h, 20
Metal4          17.96%      35% to 60%        M4.j, 1; M4Fil.h, 20
Metal5          15.13%      35% to 60%        M5.j, 1; M5Fil.h, 24
TopMetal1       17.56%      25% to 70%        TM1.c (global minimum), 1
TopMetal2       0.00%       25% to 70%        TM2.c (global minimum), 1; the layer is the chip's
==============  ==========  ================  ==========================================================

Against D3 one Metal1 window fewer falls below 25%, and no maximum-density rule has a marker. The release sign-off
(S13) runs the main rules, with no marker.

D6 is the same command on release 1.5's GDS (run S15's build, SHA-256 ``8ca729d2...``, the GDS of S16 too), three
threads beside the sign-off run S16, 97 minutes. The main and extra decks gave no marker in any part (front end,
wells, back end and the six extra parts, 0 items in each report). The density rules gave 103 markers, the same
minimum-density rules with the same counts as D5, and no maximum-density marker:

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 5813 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1304.88, 875.07) in ccm
           fail rule/M5Fil.h: 24 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 ...
           ...

The densities moved by at most 0.10 points against D5 (Metal5 15.23% against 15.13%, Metal1 25.50% against 25.53%);
the integration notes, section Fill and density, give D6's.
