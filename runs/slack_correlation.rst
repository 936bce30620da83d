Slack correlation: the flow against sign-off
=============================================

Until release 1.2 the routed repair aimed at 0.45 ns of setup slack on the flow's nominal extraction, "for the
12% of extra capacitance at which sign-off times the slow corner", and every repair padded hold to 0.10 ns. Neither
figure had been measured. ``make slack-correlation`` now times the final database in the layout tool, one mode and
corner a session, once with the flow's nominal extraction (the typical corner's copy, scale 1.0, which is what the
routed repair reads) and once with the corner's scaled copy (capacitance times 1.12 at the slow corner and 0.88 at
the fast one, which is what the flow's own reports and the ECO stage read). It joins every endpoint with the slack
of a sign-off run's tables and tabulates the difference, sign-off minus flow, by class.

The table below is that of the signed-off 1.2 layout (run S10's files, ``make slack-correlation
SIGNOFF_OUT=...`` on the build of S10). All 19,668 setup and 19,661 hold endpoints of ``func`` joined, none
unmatched. Near endpoints are those whose sign-off slack lies within 1.0 ns of their class's worst, p1 is the first
percentile of the differences over them, and a negative difference means sign-off reads less slack than the flow.

.. code-block:: text

                                              worst slack                   sign-off - nominal        sign-off - scaled
   mode  corner check class         count  nominal   scaled  signoff   near     mean      p1     max     mean      p1     max
   func  slow   setup crossing        954    2.326    2.098    2.172    165   -0.070  -0.311  -0.015   -0.003  -0.017   0.074
   func  slow   setup SRAM inputs     939    1.360    1.029    1.011     46   -0.354  -0.499  -0.266   -0.001  -0.022   0.033
   func  slow   setup SRAM outputs    780    1.222    1.203    1.205    780   -0.002  -0.020   0.010    0.004  -0.004   0.024
   func  slow   setup ports           221    0.839    0.714    0.817    132    0.002  -0.022   0.027    0.090   0.076   0.109
   func  slow   setup flop to flop  16774    0.528    0.357    0.449    873   -0.107  -0.283  -0.013    0.067   0.001   0.121
   func  fast   hold  crossing        954    0.120    0.121    0.121    848   -0.019  -0.104   0.021   -0.001  -0.013   0.029
   func  fast   hold  SRAM inputs     939    0.174    0.147    0.146    939   -0.044  -0.103  -0.002    0.000  -0.008   0.019
   func  fast   hold  SRAM outputs    780    1.652    1.661    1.662    780    0.000  -0.009   0.010   -0.000  -0.004   0.003
   func  fast   hold  ports           128    0.145    0.145    0.202    128    0.017  -0.017   0.060    0.027   0.002   0.073
   func  fast   hold  flop to flop  16860    0.144    0.143    0.144  16465   -0.009  -0.050   0.018   -0.001  -0.012   0.023

The full table, with the slow hold, fast setup and shift rows, is written to ``build/checks/correlation/`` by every
``make signoff``. What it shows:

- The scaled extraction tracks sign-off closely: mean differences lie between -0.01 and +0.09 ns, and at slow setup
  it is pessimistic, so sign-off reads the binding class (flop to flop) no worse than the scaled figure (p1 +0.001 ns).
- The nominal extraction, which the routed repair reads, is optimistic at slow setup: sign-off read the worst endpoint
  0.08 ns lower (0.528 to 0.449 ns), and the near flop to flop endpoints 0.107 ns lower on average.
- At fast hold the nominal extraction is optimistic where wires dominate: the worst percent of the SRAM inputs and of
  the crossing's first stage lose about 0.10 ns to sign-off, flop to flop paths 0.05 ns.

What changed in the flow (runs Y1 to Y4, run record *Power and area recovery on the 1.2 floorplan*):

- The routed repair's setup margin stays on the nominal extraction and comes down from 0.45 to 0.40 ns. Sign-off read
  the worst endpoint 0.08 to 0.09 ns below the flow's last nominal figure on S10 and on run Y1 (0.396 to 0.310 ns),
  so the margin was to leave about 0.3 ns at sign-off; on 1.3's layout it left 0.281 ns (below).
- The hold margin is 0.06 ns for every endpoint, and 0.10 ns at the SRAM clock pins and at the first crossing stage,
  set as extra hold uncertainty on those clock pins in the flow's sessions only (``hold_margin_by_class``).
- A second route to the same end, an ECO stage that repaired to 0.27 ns of setup and 0.065 ns of hold on the scaled
  extraction (run Y2a), inserted 3,472 buffers in one round and left setup at +0.150 ns, worse than the +0.200 ns
  that it started from. It was not kept, and the ECO stage still repairs only endpoints below zero.

On release 1.3's layout (S11's files, the same command run by ``make signoff``) the same rows read:

.. code-block:: text

                                              worst slack                   sign-off - nominal        sign-off - scaled
   mode  corner check class         count  nominal   scaled  signoff   near     mean      p1     max     mean      p1     max
   func  slow   setup crossing        954    2.147    1.871    1.905    104   -0.051  -0.383  -0.027   -0.018  -0.023   0.035
   func  slow   setup SRAM inputs     939    1.205    0.898    0.941     49   -0.341  -0.475  -0.201    0.017  -0.012   0.043
   func  slow   setup SRAM outputs    780    1.131    1.091    1.091    780   -0.001  -0.025   0.012    0.002  -0.006   0.017
   func  slow   setup ports           219    1.282    1.203    1.225    147   -0.054  -0.085  -0.028    0.013  -0.002   0.122
   func  slow   setup flop to flop  16775    0.439    0.237    0.281    776   -0.116  -0.310  -0.028    0.067  -0.024   0.114
   func  fast   hold  crossing        954    0.114    0.114    0.123    894   -0.017  -0.103   0.016    0.002  -0.009   0.022
   func  fast   hold  SRAM inputs     939    0.183    0.153    0.145    939   -0.052  -0.112  -0.012   -0.003  -0.012   0.015
   func  fast   hold  SRAM outputs    780    1.655    1.661    1.663    780    0.001  -0.009   0.010    0.000  -0.002   0.003
   func  fast   hold  ports           138    0.126    0.122    0.155    138    0.014  -0.010   0.044    0.024   0.009   0.063
   func  fast   hold  flop to flop  16850    0.105    0.100    0.101  16528   -0.009  -0.042   0.020   -0.001  -0.011   0.028

The class margins held: at the fast corner sign-off's worst hold is +0.145 ns at the SRAM inputs, +0.123 ns at the
crossing and +0.101 ns flop to flop. At slow setup sign-off read the worst endpoint 0.16 ns below the nominal figure
(0.439 against 0.281 ns), twice the gap of S10's layout, and the near flop to flop endpoints 0.024 ns below the
scaled figure in the worst percent. The 0.40 ns margin therefore left 31 ps above the 0.25 ns that release 1.3 keeps.

Where the 1.3 gap lies
----------------------

From release 1.4 on, the report also traces the worst sign-off setup endpoints of the slow corner to the parts of
their paths: at each endpoint the scaled extraction less the nominal one, for the launching clock's arrival, the
cells, the wires and the required time (the capturing clock less the setup time). On S11's files (the 1.4 scripts
run on S11's build, ``make slack-correlation SIGNOFF_OUT=...``, whose trace then took the twelve worst endpoints
over all classes below the routed margin plus 0.2 ns), the twelve worst endpoints read:

.. code-block:: text

    signoff  nominal   scaled   launch   cells   wires capture  endpoint
      0.281    0.439    0.237   +0.120  +0.188  +0.001  +0.108  u_apply.s4_primary[9]$_DFF_P_/D
      0.331    0.485    0.287   +0.120  +0.184  +0.001  +0.106  u_apply.s4_primary[13]$_DFF_P_/D
      0.338    0.449    0.239   +0.112  +0.199  +0.003  +0.105  u_apply.s4_primary[52]$_DFF_P_/D
   ...
                         mean   +0.115  +0.179  +0.002  +0.104

All twelve are register paths of the apply unit's matrix product (``s4_primary``) and coefficient lanes, 25 to 40
levels deep. The gap is in the cells: with 12% more load each cell of such a path is slower, 0.18 ns over the path,
and the launching clock is 0.12 ns later while the capturing clock gains back 0.10 ns. The wires' own delay changes
by 1 to 3 ps. Sign-off lies between the two extractions (0.281 ns against 0.439 and 0.237 ns), nearer the scaled one.
On S10's files the same script gives the same parts (launch +0.113, cells +0.165, wires +0.002, capture +0.106 ns
over the four worst endpoints whose path starts alike), so 1.3's larger gap is no new kind. The worst-to-worst
figures mislead: S10's worst nominal endpoint (0.528 ns) was not its worst at sign-off, and at the same endpoints
sign-off read 0.07 to 0.12 ns below nominal on S10 against 0.11 to 0.16 ns on S11.

On release 1.4's layout (S14's files, ``make slack-correlation`` as run by ``make signoff``, against the 150 MHz
sign-off run; the flow's routed repair ran at 6.666 ns with the margin kept at 0.40 ns nominal):

.. code-block:: text

                                                 worst slack                   sign-off - nominal        sign-off - scaled
   mode     corner check class         count  nominal   scaled  signoff   near     mean      p1     max     mean      p1     max
   func_150 slow   setup crossing        953    2.861    2.677    2.687    361   -0.059  -0.337   0.048    0.027   0.001   0.064
   func_150 slow   setup SRAM inputs     939    0.560    0.258    0.250     44   -0.321  -0.444  -0.203   -0.001  -0.037   0.045
   func_150 slow   setup SRAM outputs    780    0.425    0.399    0.395    780   -0.013  -0.026   0.010    0.002  -0.005   0.021
   func_150 slow   setup ports           219    0.658    0.605    0.687    141    0.001  -0.047   0.030    0.053   0.034   0.082
   func_150 slow   setup flop to flop  16776    0.305    0.142    0.129   1146   -0.120  -0.338  -0.021    0.054  -0.030   0.105
   func_150 fast   hold  crossing        953    0.100    0.100    0.101    908   -0.013  -0.091   0.021    0.002  -0.006   0.030
   func_150 fast   hold  SRAM inputs     939    0.143    0.128    0.125    939   -0.041  -0.100  -0.004   -0.000  -0.009   0.015
   func_150 fast   hold  SRAM outputs    780    1.622    1.621    1.622    780   -0.002  -0.010   0.009    0.000  -0.003   0.002
   func_150 fast   hold  ports           138    0.053    0.056    0.067    138    0.014  -0.010   0.037    0.022   0.007   0.067
   func_150 fast   hold  flop to flop  16851    0.104    0.108    0.108  16682   -0.009  -0.043   0.022   -0.001  -0.010   0.031

At slow setup sign-off again read the worst flop-to-flop endpoint 0.18 ns below the nominal figure (0.305 against
0.129 ns), near the scaled one (0.142 ns), the same kind of gap as on S11: cells and clock arrivals, not wires
(section Where the 1.3 gap lies, and the parts on layout F3 in the run record *The 150 MHz grade: closure*). The
0.40 ns nominal margin left +0.129 ns at sign-off, above the grade's +0.05 ns. At fast hold the worst class is the
ports (+0.067 ns at a ``scan_in`` port), where the flow read +0.053 ns nominal.

Both periods on release 1.4
---------------------------

Until this revision the trace took the setup endpoints within the routed margin plus 0.2 ns of zero. On the 133 MHz
configuration the worst endpoint stands at +0.963 ns, so the trace found none and ``make slack-correlation`` failed
by construction. It now takes from the sign-off table the five worst setup endpoints of each class at the slow
corner, whatever their slack, and the flow's two sessions trace exactly those paths. ``make slack-correlation``
joins ``func`` with the 133 MHz sign-off run (``correlation_133.rpt``) and ``func_150`` with the 150 MHz one
(``correlation_150.rpt``), ``shift`` with each. A traced endpoint that has no path row in either flow table fails
the report, and ``make slack-correlation-selftest`` takes one such row out and sees that failure.

Run B2 rebuilt S14's layout from a clean checkout of ``6c9d24e`` (``make signoff FLOW_THREADS=8``, about 40
minutes): SIGNOFF PASS for ``ccm`` and ``ccm_150`` with 30 checks each, final DEF and GDS with S14's SHA-256
(``04c47054...``, ``3b6d4ecb...``) and a hand-off manifest that differs from ``runs/ccm-1.4-manifest.txt`` only in
the commit. The tables below are ``make slack-correlation`` on B2's build. The 133 MHz rows of ``func`` at the slow
corner:

.. code-block:: text

                                              worst slack                   sign-off - nominal        sign-off - scaled
   mode  corner check class         count  nominal   scaled  signoff   near     mean      p1     max     mean      p1     max
   func  slow   setup crossing        953    2.861    2.677    2.687    361   -0.059  -0.337   0.048    0.027   0.001   0.064
   func  slow   setup SRAM inputs     939    1.394    1.092    1.084     44   -0.321  -0.444  -0.203   -0.001  -0.037   0.045
   func  slow   setup SRAM outputs    780    1.259    1.233    1.229    780   -0.013  -0.026   0.010    0.002  -0.005   0.021
   func  slow   setup ports           219    1.492    1.439    1.521    141    0.001  -0.047   0.030    0.053   0.034   0.082
   func  slow   setup flop to flop  16776    1.139    0.976    0.963   1146   -0.120  -0.338  -0.021    0.054  -0.030   0.105

The fast hold rows at 133 MHz equal the 150 MHz ones above, since hold does not depend on the period, and every
setup difference equals its 150 MHz one, because both runs time the same paths of the same layout. The trace of the
five worst sign-off endpoints of each class, the scaled extraction less the nominal one, in ns (setup slack at
133 MHz, then at 150 MHz; the parts are the same at both periods):

.. code-block:: text

   class         signoff 133  signoff 150  nominal 133  scaled 133   launch   cells   wires capture  endpoint
   crossing            2.687        2.687        3.038       2.677   +0.084  +0.313  +0.010  +0.047  u_crossing.stage2[85]
   crossing            2.847        2.847        2.861       2.841   +0.062  +0.011  +0.000  +0.053  u_crossing.stage1[7]
   SRAM inputs         1.084        0.250        1.394       1.092   +0.107  +0.270  +0.012  +0.088  u_grid_ram[0] A_MEN
   SRAM inputs         1.127        0.293        1.404       1.112   +0.107  +0.251  +0.010  +0.076  u_state_ram[1] A_WEN
   SRAM inputs         1.237        0.403        1.632       1.244   +0.107  +0.350  +0.012  +0.080  u_grid_ram[1] A_ADDR[7]
   SRAM outputs        1.229        0.395        1.259       1.233   +0.099  +0.015  +0.000  +0.088  u_stat_ram[2] read_data[23]
   SRAM outputs        1.254        0.420        1.273       1.246   +0.120  +0.000  +0.000  +0.093  u_state_ram[5] read_data[25]
   ports               1.521        0.687        1.492       1.439   +0.098  +0.044  +0.000  +0.089  u_skid.out_data[15]
   ports               1.559        0.725        1.531       1.485   +0.098  +0.038  +0.000  +0.090  u_skid.out_data[13]
   flop to flop        0.963        0.129        1.372       0.976   +0.095  +0.365  +0.008  +0.073  u_multiplier.x_hold[7]
   flop to flop        0.995        0.161        1.344       1.035   +0.107  +0.292  +0.008  +0.097  g_field[0].write_field[27]
   flop to flop        1.007        0.173        1.293       1.007   +0.523  -0.160  +0.006  +0.083  u_lane_a.difference[14] *

   class means over the endpoints whose worst path starts alike in both extractions
   crossing        5 of 5                                            +0.067  +0.071  +0.002  +0.052
   SRAM inputs     5 of 5                                            +0.107  +0.278  +0.011  +0.084
   SRAM outputs    5 of 5                                            +0.111  +0.006  +0.000  +0.091
   ports           5 of 5                                            +0.098  +0.040  +0.000  +0.089
   flop to flop    2 of 5                                            +0.101  +0.329  +0.008  +0.085

   * the worst path starts at another register in the scaled extraction, so its parts differ

Twelve of the 25 rows are shown, with names shortened; the reports in ``build/checks/correlation/`` hold all of
them with full names. What the trace shows on 1.4:

- The worst endpoint at both periods is the solver multiplier's ``x_hold[7]``, not the apply unit's matrix
  product of 1.3. Its path loses 0.365 ns in the cells between the extractions, and the SRAM inputs 0.25 to 0.35
  ns. These are the paths whose load is mostly wire (run record *The 150 MHz grade: trial*, section Wire load): the
  wire's capacitance is scaled by 1.12 and acts through the driving cells, so the gap shows under cells.
- The clock parts move alike in every class: launch 0.06 to 0.12 ns later and capture 0.05 to 0.10 ns later,
  about 0.01 to 0.03 ns net against the path.
- The wires' own RC delay changes by 0 to 12 ps.
- The ports and the SRAM outputs carry no gap in the cells, and sign-off reads the ports 0.03 ns above the
  nominal figure.

Not checked: the tables were made on one layout per release (S10, S11, S14, and S14's files again as B2). The typical corner has no row, since sign-off times it in
``func`` only and no margin is set there.
