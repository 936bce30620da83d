The 150 MHz grade: trial
========================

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
  ``s7_disagreement``, ``s9_pulled``) and the statistics field adders. Their paths hold 18 to 40 levels. The
  interconnect's own RC delay, the wire column above, is 1 to 2% of the path delay. That column leaves out the
  wire's capacitance, which is timed in the driving cells' delay, so it does not show what placement costs these
  paths. The load measured on the same database (section Wire load below) is 39 to 82% wire on the five worst
  register paths, and with pin loads alone their data paths would be 1.2 to 2.7 ns shorter.
- The paths meet 6.666 ns at global route before any repair, so the grade needs no pipelining and no rebalancing.
  The RTL stays as frozen, and the pixel latency stays 14 cycles.
- The SRAM read paths stand at +0.36 ns or more, and the SRAM inputs do not appear before repair.
- The solver's one-cycle recurrence is not among them. On F1's routed layout the divider's partial remainder
  registers have +0.36 ns at the slow corner (from ``u_solver.u_datapath.track_d``), and the solver's worst endpoint
  before repair, in its multiplier, +0.31 ns.
- The cost of the grade is repair: cell area after the clock tree rose from 1,016,735 um2 (1.3) to 1,036,839 um2.
  Power recovery gives back 0.20 ns of the repair's setup.

Wire load
---------

Run B3 rebuilt F1's database from a clean checkout of ``761d131`` (``make groute FLOW_THREADS=4``). Its global
route stage wrote the same tables as F1 (204, 62 and 71 endpoints below 0.40 ns, worst +0.027 ns before repair).
``make wire-load`` with ``WIRE_LOAD_DB`` set to B3's tree stage database, ``WIRE_LOAD_WIRES=global_route`` and
``WIRE_LOAD_SDC=constraints/ccm_flow.sdc`` repeats the global route stage's routing and estimate up to the point
where the table before repair is written (worst +0.027 ns again). It takes the five worst setup paths of each
endpoint class, splits each stage's load into pin and wire capacitance, and times the same paths through the same
pins once more with no wire on any net. The flop-to-flop rows:

.. code-block:: text

   slack  stages   load, wire %          delay, ns             wire RC  endpoint
      ns           mean    max   path    wires    pins   added       ns
  +0.027      32   37.6   92.0   52.6    5.528   4.322  +1.206    0.047  u_apply.u_coef.acc[158]
  +0.039      19   43.3   95.2   68.9    5.033   3.470  +1.563    0.056  u_stats.g_field[1].partial_low[15]
  +0.043      22   57.2   97.1   82.0    5.420   2.696  +2.724    0.117  u_stats.g_field[0].write_field[27]
  +0.067      29   31.3   64.5   38.9    5.508   4.283  +1.225    0.033  u_apply.s9_pulled[62]
  +0.069      28   33.0   64.5   40.7    5.460   4.125  +1.336    0.035  u_apply.s9_pulled[20]

Load is the wire's share of a stage's load capacitance (mean and largest over the path's stages) and of the whole
path's. Delay is the data path from the launching clock pin, or from the SRAM output or input port, to the
endpoint. Over the five paths of each class:

================  ================  =====================  ==================
Class             Wire, % of load   Added by the wire      Wire RC,
                                    load, % of delay       % of delay
================  ================  =====================  ==================
flop to flop      56.6              29.9                   1.1
SRAM inputs       79.6              57.1                   2.8
SRAM outputs      88.4              57.8                   2.0
ports             60.5              43.1                   3.9
crossing          64.4              47.0                   4.8
================  ================  =====================  ==================

The crossing and port rows are ``scan_en`` paths to scan enable pins. The SRAM output paths start at the macro's
data pin, so their 0.15 to 0.30 ns leave out the access time, which lies in the launch.

The wire column of the endpoint record is the interconnect's RC and stays at 1 to 5% of the delay here too. The
wire's capacitance is another matter: half or more of the worst paths' load, and 30% of the flop-to-flop delay.
The earlier sentence that neither placement nor the floorplan sets these paths is withdrawn. What the figures do
not give is how much of that load a different placement could save, since every net needs some wire. The worst
path (``u_stats.g_field[0].write_field[27]``, 82% wire) is the one to look at first if the grade ever needs
more margin. Not measured: the same split after the repair on the global routes, and the hold paths.

On the released layout (S14's final database as rebuilt by B2, ``make wire-load`` with its slow extraction) the
same report gives 58.0% wire load and 39.4% added delay for the flop-to-flop class, with the solver multiplier's
``x_hold[7]`` as the worst path at 81.3% wire (5.401 ns with the wires, 1.619 ns with pin loads alone). The paths
are the same at 133 and 150 MHz.

What followed
-------------

The clock pin buffers (runs F2 and F3, ``grade_150_closure.rst``) and the margins from the correlation came next. No
RTL, floorplan or placement change was needed, so none was made. P8 did not run the IR, bench or layout checks.
