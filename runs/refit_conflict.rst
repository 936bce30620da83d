Refit end and the bank conflict
===============================

Release 1.5 ended a refit when the smoother had taken its last result, two cycles after the grid write of tile 96.
The smoother's ``back_complete`` (``grid_pending``) rises with that write, and a start of frame swaps the grid halves
from the next cycle on. The statistics unit checked the bank conflict with the solver's ``running`` flag, which was
still high for those two cycles. A start of frame on either cycle therefore swapped in the new grid and was dropped
as a bank conflict whenever the frame before it had completed during the refit. Its statistics and its refit were
lost, and the next frame ran on the older grid.

Fix and tests
-------------

The solver now gives the refit one end for every unit (commit ``3a8af75``). ``refit_busy`` is ``running`` and not
``grid_pending``, so it falls in the cycle in which the last grid write has completed the back half. The accept uses
the same signal, ``running`` clears on ``grid_pending``, and the program's last step only halts until the next
accept.

======================================  ====================================  ==================================
test                                    on the RTL of ``8854f72`` (1.5)       on the RTL of ``3a8af75``
======================================  ====================================  ==================================
Refit unit test of the whole block,     fails at the first swapping edge and  21 trials pass (TERMS 2, 3, 4)
bank conflict case (``tests/unit/``     the one after it: R + 15,820 and
``ccm_refit``)                          15,821, 15,370 and 15,371, 26,179
                                        and 26,180 at TERMS 2, 3 and 4, with
                                        C dropped and D on A's grid
Solver unit test, refit end in the      fails at every TERMS: the refit ends  passes, every refit ends in that
cycle that takes the last result        2 cycles after its last result, and   cycle
                                        a request in that cycle is not
                                        dropped
======================================  ====================================  ==================================

The bank conflict case and its figures are described in the verification notes, section Refit timing. The swap case
of the same test still passes with its 1.5 figures.

Layout
------

The new netlist (49,060 cells against 49,185) was laid out with release 1.5's flow.

- S17, ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` in a clean checkout of ``57945f3``, stopped at the
  global-route guard: worst setup -0.131 ns at 6.666 ns after the power recovery, against +0.162 ns after the
  repair before it. The recovery changed no cell. The limit repair behind it found 117 fanout violations and
  buffered 7 nets without regard to their slack, and the worst paths, all from ``u_apply.s3_rgb[3]`` into the
  matrix products' ``s4_primary`` registers, gained 0.25 to 0.29 ns of cell delay. Commit ``40d1f7e`` repairs setup
  again behind the limit repair. On S17's build the stage then ended at +0.10 ns.
- S18, the same command on ``40d1f7e``, reached the final database. The routed extraction read -0.054 ns before the
  routed repair, which kept one round (+0.132 ns on the nominal extraction), undid the second for a gain of
  0.002 ns and stopped short of its 0.40 ns margin. At sign-off's slow capacitance that is -0.174 ns with 28
  endpoints below zero, spread over the statistics (``partial_count[11]`` from a STAT capture flop through five
  wire-length buffers, -0.17 ns), apply, solver and smoother units. The ECO stage then put 3,036 buffers on 51
  endpoints and, after re-routing the nets that it had changed, ended at -0.268 ns with 42 endpoints below zero.
  The 133 MHz sign-off passed every check but the record (setup +0.631 ns, power 67.90 mW, cell area 1,063,445 um2),
  which held 1.4's figures. The 150 MHz sign-off was stopped before it ran.

Trials on S18's placement and tree, each ``make route`` or ``make final`` in a build folder of its own:

===  =================================================================  =============  ============  ===========
Run  Change                                                             routed repair  slow, 1.12 C  ECO stage
===  =================================================================  =============  ============  ===========
K1   routed repair keeps rounds of small gain                           +0.171 ns      -0.014 ns     1,872
                                                                                                     buffers,
                                                                                                     -0.675 ns
K2   K1, ECO sizing only, no buffering                                  as K1          -0.014 ns     no change,
                                                                                                     149 hold
                                                                                                     cells
K3   K1 with up to 6 rounds                                             +0.217 ns      +0.03 ns      -
K4   K3, global-route setup repairs aim at 0.20 ns                      +0.386 ns      +0.158 ns     nothing to
                                                                                                     fix
K5   S18 as built, ECO that undoes a repair that loses                  +0.131 ns      -0.174 ns     undone
===  =================================================================  =============  ============  ===========

The routed repair column is the tool's figure on the nominal extraction, the next column the flow's route report
with sign-off's slow capacitance, both at 6.666 ns. Release 1.5's S16 lost as much between global route and the
routed extraction (+0.23 ns and +0.070 ns) as S18 did (+0.10 ns and -0.054 ns), so the global-route repairs now aim
at ``groute_setup_margin`` = 0.20 ns, the flow's 0.05 ns margin and that loss (commit ``03b7856``). The routed
repair keeps rounds of small gain and may take six (commit ``63f5281``, in ``tools/``, whose log excerpt
``routed_rounds_s18.txt`` holds the round lines of S18, K3 and K4). The ECO stage undoes a repair that ends below
zero and below where it began (commit ``d078999``), which K5 shows on S18's database. On K4's layout the loss
itself was larger, 0.32 ns (+0.25 ns after the recovery, -0.065 ns routed), and the routed repair made it up. A partial sign-off of K4's
layout, ``signoff run signoff/ccm_150.toml --only slack,electrical`` (P12), read +0.128 ns setup and +0.054 ns hold.

- S19, the same command in a clean checkout of ``63f5281``, built K4's layout: the ECO stage found nothing to fix.
  Every check passed at both periods except the record, which failed on 3,434 excepted endpoints against the 3,430
  of 1.4's layout. The record was renewed on S19's build for both grades (commit ``d424e87``). The own checks then
  stopped at the slack correlation, whose test of the command's worst record against its rows allowed 1 fs: in
  shift mode at the fast corner the worst setup record reads 18.581989 ns and a recovery row 18.581975 ns. Commit
  ``0038ced`` allows 1 ps and adds a self-test that moves the worst record 0.01 ns.
- S21, the same command in a clean checkout of ``0038ced``: SIGNOFF PASS for ``ccm`` and ``ccm_150``, 30 checks
  each, every own check passed, both equivalence proofs EQUIVALENT, hand-off ``ccm-1.6`` written. It rebuilt S19's
  DEF, GDS and netlist exactly (``cb337f90...``, ``215f43c8...``, ``e2771c9f...``). Its manifest is
  ``runs/ccm-1.6-manifest.txt``.

====================================  =====================  =====================  =====================
Figure (sign-off ``report.json``)     S16 (1.5), 133 / 150   S19, ``ccm`` 133 MHz   S19, ``ccm_150``
====================================  =====================  =====================  =====================
Setup, func slow                      +0.922 / +0.088 ns     +0.962 ns              +0.128 ns
Setup, func typ / fast                2.536 / 3.000 ns,      2.544 / 3.036 ns       1.710 / 2.202 ns
                                      1.702 / 2.166 ns
Setup, shift slow / fast              +16.44 / 18.63 ns      +16.37 / 18.58 ns      same
Hold, worst (fast)                    +0.071 ns              +0.054 ns              +0.054 ns
Power, virus load window              65.95 / 72.89 mW       67.29 mW               74.39 mW
Clock trees                           9.40 / 10.50 mW        9.66 mW                10.80 mW
IR drop, worst                        5.95 / 6.63 mV         6.42 mV, 0.54%         7.15 mV, 0.60%
Cell area, placed cells               1,037,957 um2, 62,302  1,049,964 um2, 63,876  same
Wire length, vias                     4.52 m, 484,463        4.57 m, 497,038        same
Synthesized cells                     49,185                 49,060                 same
Coverage, mutants                     96.6%, 93.2%; 30, 17   96.6%, 93.2%; 30, 17   same
====================================  =====================  =====================  =====================

The own reports on S19's build against S15's:

====================================  =======================  =======================
Figure                                S15 (1.5)                S19
====================================  =======================  =======================
``clk_pix`` skew, slow / typ / fast   360 / 244 / 176 ps       359 / 262 / 200 ps
``clk_pix`` insertion, slow           1.660 to 2.020 ns        1.651 to 2.009 ns
``clk_fab`` skew, slow / typ / fast   69 / 74 / 74 ps          76 / 71 / 68 ps
Hold cells, on SRAM inputs            675, 498                 592, 436
====================================  =======================  =======================

The 150 MHz setup gained 0.040 ns on 1.5 and the cell area grew by 12,007 um2 (1.2%), the price of the 0.20 ns
margin on the global routes. The worst hold is 0.017 ns thinner than 1.5's and still above zero with the 50 ps
uncertainty. Which endpoints moved was not traced. No other placement seed was tried.
