Closure on the locked outline (R5, R6, E1)
==========================================

The outline fixed at RTL freeze (core 2,589.60 x 1,727.46 um, die 2,609.76 x 1,750.14 um) replaced the planning
core, and the SRAM wrappers' capture flops became clock-gated banks in the same step. Both runs are ``make final`` in
``build/flow`` with eight threads; R6 is the layout that sign-off judged from then on.

The read enable of the capture flops
------------------------------------

Sign-off run S2 had its worst setup paths in one class: the read enable of a wrapper's capture flops, which spans
the macro's pin edge and which repair had grown into chains of small inverters.

.. code-block:: text

   S2, func, slow:  0.088275  u_smoother.u_state_ram[2].read_data[28]$_DFFE_PP_/D  from  .../read_pending$_DFF_P_/Q

The enable register now drives only the enable of one clock gate in each wrapper (commit ``a55424d``). On R6 the
worst path from any ``read_pending`` register ends at that gate's enable with +3.13 ns, in the sign-off command's own
timing of the slow corner (``--only timing``), and synthesis gives 2,110 fewer cells (48,377).

R5: GRID2 to the coefficient lanes
----------------------------------

R5 routed clean, but the flow's extraction missed setup by 0.83 ns at the slow corner, where the global routes had
promised +0.63 ns after repair:

.. code-block:: text

   Startpoint: u_smoother.u_grid_ram[2].read_data[57]$_DFF_P_
   Endpoint: u_apply.u_coef.u_lane_a.difference[15]$_DFF_P_
     2.09 v .../read_data[57]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2.48 v max_length21026/X (sg13g2_buf_1)     at x = 2528 um
     2.92 v max_length21027/X (sg13g2_buf_1)     at x = 2210 um
     3.45 v max_length21028/X (sg13g2_buf_1)     at x = 1911 um
     4.03 v max_length21029/X (sg13g2_buf_1)     at x = 1603 um
     4.58 v max_length21030/X (sg13g2_buf_1)     at x = 1295 um
     ...
    -0.83   slack (VIOLATED)

- The capture flops of GRID2 stand along its pin edge up to x = 2,600 um, and the coefficient lanes that read them
  lie near x = 1,000 to 1,200 um. The 1,300 um from the east end of the edge were split by design repair into
  400 um pieces on single-strength buffers, 0.5 ns each.
- The repair on the global routes saw these nets with the per-layer wire estimate, which put the path 1.46 ns
  faster than extraction did, so it left them alone. The repair on extracted wires then gained only 0.07 ns in its one
  round: upsizing a buffer chain costs more area than its slack gain is worth at the layout tool's default price.
- Raising that price alone (20% of area for 1% of the period) gave exactly the same round.

R6: estimates from the extraction rules
---------------------------------------

The routing stage now loads the extraction rules before global routing, so that the estimates on the global routes
follow extraction. The repair there then sees the GRID2 nets as they are and mends them while cells can still move:

.. code-block:: text

   global route, before repair    worst slack max -0.98
   global route, after repair     worst slack max  0.30
   [INFO RCX-0910] Routed: setup slack 0.254, total 0.000, hold slack 0.092, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 0.472, total 0.000, hold slack 0.124, pins at or over limits 0.

=====================================  ==============  ==============
Figure                                 R5              R6
=====================================  ==============  ==============
Setup, func, slow (flow, C x 1.12)     -0.83 ns        +0.24 ns
Setup TNS, func, slow                  -30.87 ns       0.00 ns
Hold, worst, fast                      +0.11 ns        +0.12 ns
Global route after repair              +0.63 ns        +0.30 ns
Router markers, antennas, wiring       0, 0, 0         0, 0, 0
Overflow                               0               0
Cells (no fill), cell area             not recorded    67,802, 1,081,210 um2
Utilization, cells and macros          not recorded    52.4%
=====================================  ==============  ==============

The sign-off command's timing groups on R6 (``--only timing,placement,routing,grid,macros,goals``, ten minutes)
passed every item: setup +0.278 ns and hold +0.124 ns over all modes and corners. Its goals failed only because that
run had no bench figures. The worst setup paths are now the statistics datapath behind STAT0 (+0.28 ns) and the
apply unit's matrix stage (+0.37 ns).

E1: the ECO stage on R6
-----------------------

The ECO stage (``make eco``) read R6 with the flow's slow and fast parasitics and found nothing to fix:

.. code-block:: text

   before   worst setup +0.235 ns (0 endpoints below 0), worst hold +0.125 ns (0 below 0)
   nothing to fix: the routed database goes on unchanged

On R5 the same stage had fixed 158 of 163 failing endpoints (-0.830 ns to -0.089 ns), which showed that it works
but also that an ECO round could not carry a class of 163 endpoints. The cause was mended in the routing stage
instead. No IR strap is listed, so the stage adds none.
