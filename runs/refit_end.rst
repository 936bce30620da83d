Refit end at a start of frame
=============================

Release 1.4's solver ended a refit at its program's last step, which waited for the last result to be taken and for
the smoother's ``grid_pending``. That flag is set by the grid write of tile 96 and cleared by a swap, and the last
result is free only from the second cycle after that write. A start-of-frame pixel that reached the decode stage on
the first cycle after the write swapped the halves and cleared the flag before the solver looked. The refit then
never ended: ``refit_busy`` stayed high, the statistics unit masked every later request, and every frame that would
write the bank of the stuck refit lost its statistics. Only ``rst_pix_n`` cleared it. The bench never hit that
cycle, because its schedules keep clear of the refit's end (verification notes, section Refit timing).

Fix and tests
-------------

The last step now waits for the last result alone (commit ``e9f70f3``). The smoother takes a result only after writing
it, so from then on the back half is complete until a swap, and the accept condition still drops requests while
``grid_pending`` is high. No other handshake in the RTL waits for a level that another event can clear first: the
statistics requests are pulses under the drop rule, the STAT and result handshakes are held by their requesters,
the frontend's hold waits for the divider to fall, and ``det_done`` is cleared only by the solver's own step.

======================================  ====================================  ==================================
test                                    on the RTL of ``27c73ed``             on the RTL of ``e9f70f3``
======================================  ====================================  ==================================
Refit unit test of the whole block      fails at the boundary edge only,      21 trials pass (TERMS 2, 3, 4)
(``tests/unit/ccm_refit``, commit       R + 9,571, 15,139 and 26,179:
``ff8e848``)                            A's refit still running, no later
                                        request, frame C on A's grid
Solver unit test, smoother model        fails at the first one-cycle wait,    passes, every refit ends 2 cycles
with ``grid_pending`` from the last     TERMS 2 to 4, seeds 1 to 5            after its last result
result (commit ``c6d0a67``)
======================================  ====================================  ==================================

The solver unit test's old model raised ``grid_pending`` 1 to 6 cycles after the last result and required the
refit to stay busy until then, which the real smoother never does. It failed on ``e9f70f3`` until the model was
brought to the smoother's order.

Layout
------

The constraints, floorplan and flow are 1.4's. The new RTL synthesized to 49,185 cells (1.4: 49,119), and the flow
built a new layout from it.

- S15, ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` in a clean checkout of ``73326b7``: the flow to the
  final database in about 4 minutes, then SIGNOFF PASS for ``ccm`` (30 checks) and ``ccm_150`` (30 checks). The
  ECO stage found nothing to fix (flow, 150 MHz slow corner +0.098 ns, hold +0.076 ns). Two own checks then
  stopped on the new layout, both on cases their scripts had not met: the hold report on a hold chain that ends on
  an ``a21oi`` ahead of the GRID macros' address pins (``hold27081`` on ``u_solver``'s ``res_tile[4]``), and the
  crossing report on scan chain 8, which now ends on the stage-2 flop of bit 105, so that its Q net also feeds the
  ``scan_out[8]`` buffer. Commits ``87044c1`` and ``7a3a36c`` class the first by the endpoints behind the logic and
  take the second as a scan branch. The own checks were then run again on S15's build from those commits and all
  passed, ``make equiv-final`` EQUIVALENT, and the hand-off ``ccm-1.5`` was written. DEF and GDS SHA-256
  ``8ad0f846...`` and ``8ca729d2...``.
- S16, the same command in a clean checkout of ``7a3a36c``: SIGNOFF PASS for both, every own check passed, and the
  same DEF, GDS, netlist and sign-off figures as S15. Its manifest is ``runs/ccm-1.5-manifest.txt``.

====================================  =====================  =====================  =====================
Figure (sign-off ``report.json``)     S14 (1.4), 133 / 150   S15, ``ccm`` 133 MHz   S15, ``ccm_150``
====================================  =====================  =====================  =====================
Setup, func slow                      +0.963 / +0.129 ns     +0.922 ns              +0.088 ns
Setup, func typ / fast                2.399 / 2.905 ns,      2.536 / 3.000 ns       1.702 / 2.166 ns
                                      1.565 / 2.071 ns
Setup, shift slow / fast              +16.21 / 18.49 ns      +16.44 / 18.63 ns      same
Hold, worst (fast)                    +0.067 ns              +0.071 ns              +0.071 ns
Power, virus load window              66.49 / 73.50 mW       65.95 mW               72.89 mW
Clock trees                           9.72 / 10.87 mW        9.40 mW                10.50 mW
IR drop, worst                        5.81 / 6.47 mV         5.95 mV, 0.50%         6.63 mV, 0.55%
Cell area, placed cells               1,042,233 um2, 62,720  1,037,957 um2, 62,302  same
Wire length, vias                     4.49 m, 482,181        4.52 m, 484,463        same
Synthesized cells                     49,119                 49,185                 same
Coverage, mutants                     96.6%, 93.2%; 30, 17   96.6%, 93.2%; 30, 17   same
====================================  =====================  =====================  =====================

The own reports on S15's build (``make clock-report``, ``make hold-report``, ``make ir-map``, ``make
liberty-check``) against S14's:

====================================  =======================  =======================
Figure                                S14                      S15
====================================  =======================  =======================
``clk_pix`` skew, slow / typ / fast   317 / 214 / 167 ps       360 / 244 / 176 ps
``clk_pix`` insertion, slow           1.763 to 2.080 ns        1.660 to 2.020 ns
``clk_fab`` skew, slow / typ / fast   48 / 55 / 59 ps          69 / 74 / 74 ps
Hold cells, on SRAM inputs            832, 599                 675, 498
IR drop at 1.25 times, 133 / 150      7.26 / 8.09 mV           7.43 / 8.28 mV
Clock pin loads, slow models          10.1 / 11.3 fF           10.7 / 11.1 fF
====================================  =======================  =======================

The setup slack at 150 MHz is thinner than 1.4's (+0.088 against +0.129 ns) and the ``clk_pix`` skew is 43 ps wider
at the slow corner, within the specification's 0.6 ns. Neither was worked on: the layout meets every limit at both
periods, and the flow was not changed for this release. Which paths moved between the two layouts was not traced.
