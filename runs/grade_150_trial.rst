Speed grade 150 MHz: trial at 6.666 ns (F1)
============================================

Run F1 placed and globally routed 1.3's RTL and flow with the pixel clock at 6.666 ns, before any other change:
the grade's constraints of commit 17322e3, and global routing as a stage of its own that writes the worst path of
every setup endpoint below the routed margin (0.40 ns) as a table, before repair, after repair and after power
recovery. Each row holds the path's logic depth (every cell on the data path, buffers included), its cell and
wire delay, and the launch arrival at the startpoint's output (clock latency plus clock-to-output, or an SRAM's
access time). ``grade_150_trial_endpoints.txt`` is the report of these tables by class and by unit, written by
``scripts/endpoint_record.py``. F1 went on through detailed routing, and partial sign-off P8
(``signoff run signoff/ccm_150.toml --only slack,clocks,electrical,power``) judged its layout.

No endpoint fell below zero at any step of global routing, nor at sign-off:

===========================  ==============  ===========================
Step (F1)                    Setup, slow     Endpoints below 0 / 0.40 ns
===========================  ==============  ===========================
Synthesis estimate           +0.14           -
Placement, estimated wires   +0.01           -
After the clock tree         -0.01           -
Global route, before repair  +0.03           0 / 204
After repair                 +0.29           0 / 62
After power recovery         +0.09           0 / 71
Routed, scaled extraction    +0.15           -
Sign-off (P8)                +0.086          0, hold +0.086
===========================  ==============  ===========================

The endpoints below 0.40 ns before repair, by class (sum is the sum of their slacks, depth the mean and the largest
number of cells on the path):

.. code-block:: text

   group                  ends    worst       sum      depth  cell ns  wire ns  wire %
   register to register    197   +0.027     52.64    29.0/40    5.187    0.043     0.8
   SRAM read                 7   +0.364      2.67      1.0/1    0.233    0.004     1.9

and the units with the lowest slack:

.. code-block:: text

   u_apply.u_coef               51   +0.027     15.09    29.4/36    5.147    0.051     1.0
   u_stats.g_field[1]            2   +0.039      0.41    18.5/19    4.886    0.056     1.1
   u_stats.g_field[0]            6   +0.043      1.55    18.3/21    4.831    0.087     1.8
   u_apply                     106   +0.067     25.12    30.9/40    5.266    0.035     0.7
   u_solver.u_datapath           9   +0.313      3.12    28.2/31    5.181    0.032     0.6

Diagnosis
---------

- Every endpoint near the margin is register to register in a datapath: the apply unit's coefficient
  accumulators (``u_apply.u_coef.acc``), its matrix product, disagreement and chroma-pull stages (``s4_primary``,
  ``s7_disagreement``, ``s9_pulled``) and the statistics field adders. Their paths hold 18 to 40 levels and 99% of
  their delay is in cells. Wires give 1 to 2%, so neither placement nor the floorplan sets them.
- The paths meet 6.666 ns at global route before any repair, so the grade needs no pipelining and no rebalancing.
  The RTL stays as frozen, and the pixel latency stays 14 cycles.
- The SRAM read paths stand at +0.36 ns or more, and the SRAM inputs do not appear before repair.
- The solver's one-cycle recurrence is not among them. On F1's routed layout the divider's partial remainder
  registers have +0.36 ns at the slow corner (from ``u_solver.u_datapath.track_d``), and the solver's worst endpoint
  before repair, in its multiplier, +0.31 ns.
- The cost of the grade is repair: cell area after the clock tree rose from 1,016,735 um2 (1.3) to 1,036,839 um2.
  Power recovery gives back 0.20 ns of the repair's setup.

What followed
-------------

The clock pin buffers (runs F2 and F3, ``grade_150_closure.rst``) and the margins from the correlation came next. No
RTL, floorplan or placement change was needed, so none was made. P8 did not run the IR, bench or layout checks.
