Layout runs
===========

One row for each run that decided something, clock tree to sign-off. Runs C1 and ``G*`` were made in a build folder
of their own with the flow's scripts and the settings named in the row, and the ``G*`` runs stopped at global
route. The others are ``make route`` or ``make signoff`` in ``build/flow``.

Setup is the worst setup slack (the WNS where negative) and TNS the total negative slack of the functional mode at
the slow corner, and hold is the worst hold slack at the fast corner, all in ns. At global route they are the
router's estimates. After routing they come from the flow's extraction, with the slow corner's capacitance raised by
12% as sign-off does, and for the ``S*`` rows from sign-off itself. Overflow is the router's final total in tracks,
and DRC the router's own marker count (for ``S*``, sign-off's DRC deck). Area is standard-cell area and cells the
instance count, both without fill. A dash is a figure that the run did not reach or did not record.

Records of the runs: ``cts_tree.rst`` (C1, C2), ``channels.rst`` (G1 to G8), ``route_timing.rst`` (R1 to R4),
``outline_closure.rst`` (R5, R6, E1) and ``signoff_full.rst`` (S1 to S4).

===  =================================================  =============  =====  ======  =====  ========  ===  ==========  ======
Run  Change                                             Stage reached  Setup  TNS     Hold   Overflow  DRC  Area (um2)  Cells
===  =================================================  =============  =====  ======  =====  ========  ===  ==========  ======
C1   tree with 200 um between buffers                   clock tree     0.00   0.00    -3.46  -         -    -           -
C2   no buffer distance, stale test-pin delays removed  clock tree     0.00   0.00    +0.09  -         -    1,039,352   63,062
G1   40 um channels, adjustments 0.65/0.5/0.15          global route   -2.81  -29.56  -0.22  13,105    -    as C2       as C2
G2   40 um channels, no adjustment                      global route   -3.99  -31.49  -0.12  863       -    as C2       as C2
G3   soft blockages beside the stacks                   global route   -1.46  -7.14   -0.23  2,779     -    -           -
G4   56 um channels, SRAM Metal5 at 40 um, repair       global route   0.00   0.00    +0.08  330       -    -           -
G5   G4, channels soft-blocked, pin cells put back      global route   0.00   0.00    +0.08  3,285     -    -           -
G6   80 um channels, crossing pins at 0.35 H            global route   0.00   0.00    +0.09  456       -    -           -
G7   G6, 120 um GRID channel, Metal3 at 0.05            global route   0.00   0.00    +0.08  22        -    -           -
G8   84 um channels, Metal2 0.25, Metal3 0              global route   0.00   0.00    +0.08  1         -    -           -
R1   first route, Metal2 at 0.2                         routed         -1.14  -80.35  +0.08  22        0    -           -
R2   no adjustment, repair on extracted wires           routed         -0.21  -3.34   +0.13  0         0    -           -
R3   enable flops at the pins, 0.45 ns margin           routed         +0.27  0.00    +0.14  0         0    1,072,405   66,605
S1   full sign-off on R3, see signoff_full.rst          sign-off       +0.32  0.00    +0.14  0         0    1,072,405   66,605
R4   port buffers, 15% slew and load margins            routed         +0.03  0.00    +0.14  0         0    1,060,891   64,894
S2   full sign-off on R4, see signoff_full.rst          sign-off       +0.09  0.00    +0.14  0         0    1,060,891   64,894
R5   locked outline, gated capture banks                routed         -0.83  -30.87  +0.11  0         0    -           -
R6   R5, global-route estimates from extraction rules   routed         +0.24  0.00    +0.12  0         0    1,081,210   67,802
E1   ECO stage on R6: nothing below zero                ECO            +0.24  0.00    +0.12  0         0    1,081,210   67,802
S3   make signoff, clean checkout of 0eb5fec (R6)       sign-off       +0.28  0.00    +0.12  0         0    1,081,210   67,802
S4   --release on S3's layout                           sign-off       +0.28  0.00    +0.12  0         0    1,081,210   67,802
===  =================================================  =============  =====  ======  =====  ========  ===  ==========  ======
