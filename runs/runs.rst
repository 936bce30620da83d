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

Runs R7 to R18, X1 to X6, H1, H2 and Y1 to Y7 were made in build folders of their own, each from a copy of the flow
with the change in its row, K1 to K5 likewise from run S18's build, and S5 to S21 and B1 to B4 from clean
checkouts. For ``S*`` rows from release 1.1 on,
setup and hold are sign-off's. B2 rebuilt release 1.4 and ran both sign-offs without the release bars, and the slack
correlation at both periods was made on its build. The records of the runs:

================================================================  ===============================================
Record                                                            Runs
================================================================  ===============================================
*Clock tree: buffer distance and the test-pin delays*             C1, C2
*Global route: the SRAM channels*                                 G1 to G8
*Routed timing: the read enable of the capture flops*             R1 to R4
*Closure on the locked outline*                                   R5, R6, E1
*Clock skew and scan hold on release 1.0*                         A1, the 1.0 layout read again
*Clock tree and scan hold recovery*                               R7 to R18, partial sign-offs P1 to P7
*Full sign-off of the routed block*                               S1 to S21
*IR hot spots at virus load*                                      IR of the sign-off runs
*VSS straps over the spine at mid-height*                         the VSS step of the sign-off runs
*Scan-flop internal power in sign-off's power engine*             power of the sign-off runs
*Crossing stages at the edges*                                    X1 to X6, H1, H2 (release 1.2)
*The kit's whole DRC deck and its density rules*                  D1 to D6 (the markers of D2, D3, D5 and D6 are the
                                                                  minimum-density rules of the unfilled block)
*Slack correlation: the flow against sign-off*                    the layouts of S10, S11, S12, S14 and B2
*Power and area recovery on the 1.2 floorplan*                    Y1 to Y7, tree probes T1 to T13 (release 1.3)
*The 150 MHz grade: trial*                                        F1, and B3 for the wire load on F1's database
*The 150 MHz grade: closure*                                      F2 to F5, partial sign-offs P8 to P11, 1.4
                                                                  against 1.3, B4 beside B2 for the F4 to F5 swing
*Refit end at a start of frame*                                   S15, S16 (release 1.5)
*Refit end and the bank conflict*                                 S17 to S21, K1 to K5, partial sign-off P12
                                                                  (release 1.6)
================================================================  ===============================================

From release 1.4 on, every layout is built for the 150 MHz grade (6.666 ns) and judged at both periods. Its F and S
rows give the grade's figures: the flow's rows at 6.666 ns, the sign-off rows from ``signoff/ccm_150.toml``.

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
R7   tree on the extraction rules' estimates            routed         +0.29  0.00    +0.12  0         0    1,029,641   61,977
R8   R7, chains ordered along the tree, north first     routed         +0.25  0.00    +0.12  0         0    1,027,482   61,669
R9   R7, chains along the tree, nearest branch          routed         +0.26  0.00    +0.13  0         0    1,028,772   61,599
R10  R9, branch nearest scan_out kept for last          routed         +0.33  0.00    +0.13  0         0    1,026,731   61,345
R11  R9, synchronizer names; sign-off P1                final          +0.26  0.00    +0.13  0         0    1,028,772   61,599
R12  R11, fabric tree rebuilt, small buffers; P2        final          +0.30  0.00    +0.14  0         0    1,028,211   61,729
R13  R12, design repair on flow values; P3              final          +0.24  0.00    +0.10  0         0    1,026,479   61,225
R14  R13, long nets split after setup repair; P4        final          +0.28  0.00    +0.13  0         0    1,045,484   63,364
R15  R14, small cluster drivers; P5                     final          +0.39  0.00    +0.13  0         0    1,045,147   63,727
R16  R15, both trees in one call; P6                    final          +0.35  0.00    +0.14  0         0    1,045,303   63,713
R17  R16 without sg13g2_buf_16; P7                      final          +0.26  0.00    +0.14  0         0    1,045,232   63,900
R18  R16, root limited to sg13g2_buf_8                  final          +0.46  0.00    +0.14  0         0    1,045,494   63,540
S5   make signoff, clean checkout of 6ce72ea (R15)      stopped        -      -       -      -         -    -           -
S6   make signoff, clean checkout of 4b333a2 (R16)      sign-off       +0.41  0.00    +0.14  0         0    1,045,303   63,713
S7   make signoff, clean checkout of bfc4eea (R17)      sign-off       +0.30  0.00    +0.14  0         0    1,045,232   63,900
S8   --release on S7's layout                           sign-off       +0.30  0.00    +0.14  0         0    1,045,232   63,900
X1   crossing banks in regions at their edges           final          +0.21  0.00    +0.13  0         0    -           -
X2   X1, regions 20 um off the edge                     final          +0.29  0.00    +0.11  0         0    1,053,383   64,510
X3   X2, every sink cluster on sg13g2_buf_2             final          +0.36  0.00    +0.09  0         0    1,088,014   69,460
X4   1.1's global placement, banks moved after it       final          +0.28  0.00    +0.13  0         0    1,049,512   64,054
X5   X4, tree built without the data paths              final          +0.33  0.00    +0.13  0         0    1,055,139   64,910
X6   X2, fabric tree leaves on sg13g2_buf_2             final          +0.36  0.00    +0.12  0         0    1,054,970   64,521
H1   1.1's placement, gate pairs side by side, fixed    final          +0.32  0.00    +0.14  0         0    -           -
H2   H1, each gate pair on one shared driver            final          +0.38  0.00    +0.12  0         0    -           -
S9   make signoff, clean checkout of 1e876ec (X6)       sign-off       +0.45  0.00    +0.12  0         0    1,054,970   64,521
S10  make signoff --release, clean checkout b078896     sign-off       +0.45  0.00    +0.12  0         0    1,054,970   64,521
D1   whole DRC deck on S7's layout, stopped             DRC deck       -      -       -      -         0    -           -
D2   whole DRC deck on S9's layout (S10's GDS)          DRC deck       -      -       -      -         103  -           -
Y1   routed margin 0.38, hold 0.07, power recovery      final          +0.23  0.00    +0.11  0         0    1,044,686   63,862
Y2   Y1, tree T8, hold margins by class, margin 0.40    final          +0.20  0.00    +0.11  0         0    1,029,382   62,507
Y2a  Y2, ECO to 0.27 / 0.065 ns on scaled wires         ECO            +0.15  0.00    +0.11  0         0    -           -
Y3   Y2, SRAM clock lead 0.10 ns in the flow's views    final          +0.24  0.00    +0.12  0         0    1,035,545   63,481
Y4   Y2, long nets split every 600 um                   final          +0.24  0.00    +0.10  0         0    1,021,179   60,954
Y5   Y4, long nets split every 800 um                   final          +0.20  0.00    +0.10  0         0    1,017,844   60,671
Y6   Y4 without the power recovery                      final          +0.33  0.00    +0.10  0         0    1,023,186   60,919
Y7   Y4, tree skew bound 0.2 ns, SRAM clock lead        final          +0.25  0.00    +0.10  0         0    -           -
S11  make signoff --release, clean checkout 0f2111a     sign-off       +0.28  0.00    +0.10  0         0    1,021,179   60,954
D3   whole DRC deck on S11's GDS                        DRC deck       -      -       -      -         104  -           -
B1   make final, clean checkout 0f2111a, S11's files    final          -      -       -      -         -    as S11      as S11
F1   1.3's RTL and flow at 6.666 ns                     final          +0.15  0.00    +0.08  0         0    1,047,459   63,158
F2   F1, a buffer at each clock pin                     ECO            -0.01  -       +0.10  0         0    1,065,880   66,241
F3   F2, a root buffer at the centre of the sinks       final          +0.18  0.00    +0.11  0         0    1,046,181   63,070
F4   F3, routed repair without the tool's hold padding  final          +0.18  0.00    +0.10  0         0    1,043,875   62,754
S12  make signoff --release, clean checkout 0fd0945     sign-off       +0.18  0.00    +0.09  0         0    1,043,875   62,754
D4   whole DRC deck on F4's GDS, stopped                DRC deck       -      -       -      -         -    -           -
F5   F4, fabric tree leaves found by query              final          +0.14  0.00    +0.07  0         0    1,042,233   62,720
S13  as S12 on 73eec89 (F5), stopped at equiv-final     sign-off       +0.13  0.00    +0.07  0         0    1,042,233   62,720
D5   whole DRC deck on F5's GDS (S13's)                 DRC deck       -      -       -      -         103  -           -
S14  make signoff --release, clean checkout 99597e7     sign-off       +0.13  0.00    +0.07  0         0    1,042,233   62,720
B2   make signoff, clean checkout 6c9d24e, S14's files  sign-off       +0.13  0.00    +0.07  0         0    1,042,233   62,720
B3   make groute, clean checkout 761d131, F1's tables   global route   +0.09  0.00    -      0         -    -           -
B4   make final, clean checkout 0fd0945, F4's figures   final          +0.18  0.00    +0.10  0         -    -           -
S15  1.5 RTL, make signoff --release, checkout 73326b7  sign-off       +0.09  0.00    +0.07  0         0    1,037,957   62,302
S16  make signoff --release, clean checkout 7a3a36c     sign-off       +0.09  0.00    +0.07  0         0    1,037,957   62,302
S17  1.6 RTL, make signoff --release, checkout 57945f3  global route   -0.13  -0.79   +0.06  0         -    -           -
S18  S17, setup repaired after the recovery (40d1f7e)   ECO            -0.27  -       +0.10  0         0    1,063,445   65,317
K1   S18, routed repair keeps rounds of small gain      ECO            -0.68  -       +0.10  0         0    -           -
K2   K1, ECO sizing only                                final          -0.01  -       +0.10  0         0    -           -
K3   K1, routed repair up to 6 rounds                   routed         +0.03  0.00    -      0         0    -           -
K4   K3, global-route repairs aim at 0.20 ns            final          +0.16  0.00    +0.07  0         0    1,049,964   63,876
K5   S18, ECO undoes a repair that loses                final          -0.17  -1.14   +0.07  0         0    -           -
S19  make signoff --release, clean checkout 63f5281     sign-off       +0.13  0.00    +0.05  0         0    1,049,964   63,876
S21  make signoff --release, clean checkout 0038ced     sign-off       +0.13  0.00    +0.05  0         0    1,049,964   63,876
D6   whole DRC deck on S15's GDS (S16's)                DRC deck       -      -       -      -         103  -           -
===  =================================================  =============  =====  ======  =====  ========  ===  ==========  ======
