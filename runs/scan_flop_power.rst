Scan-flop internal power in sign-off's power engine
===================================================

On the virus load window, sign-off run S3 gives 68.0 mW and our own power measurement (``make virus-power``) gives
56.9 mW on the same routed layout. Nearly all of the difference is in the internal power of the scan flops
(``sg13g2_sdfrbpq_1`` and ``_2``), 31.2 mW against 19.8 mW. Sign-off's engine is OpenROAD's ``report_power``. We
had guessed from one flop worked by hand that it adds the unconditioned internal power table of the flop's output
to the ``!SCE`` one. This record checks that guess against the engine's own per-pin figures.

In the kit's typical Liberty every pin of these flops has internal power groups under ``when`` conditions and one
more group without a condition, whose table copies one of the conditioned ones. On the output, the unconditioned
group related to ``CLK`` holds the ``SCE`` values, about twice the ``!SCE`` ones. We read an unconditioned group
beside conditioned ones as the default for the states that no condition covers. Read that way, ``SCE`` is never
high in the functional mode, so every output transition costs the ``!SCE`` table.

Result
------

The guess is right that the engine counts the unconditioned groups on top of the conditioned ones, but wrong about
where it does so. The engine does not add the two tables of the output. It adds the unconditioned group at full
weight on each input pin (``CLK``, ``D``, ``SCD``, ``SCE``), on top of the conditioned groups weighted by the
probability of their condition. On the output it shares the transitions among the ``CLK`` groups in proportion to
their duty, and it takes 0.5 for the group without a condition. With ``SCE`` low that gives 2/3 of the transitions to
the ``!SCE`` table and 1/3 to the unconditioned one. Some of the engine's debug lines for the counter flop show it:

.. code-block:: text

   power: internal output flop/Q cap 0.025
   power:              when act/ns  duty  wgt   energy    power
   power: CLK -> Q SCE  0.133 0.000 0.000  2.16e-14  0.00e+00 no pg_pin
   power: CLK -> Q !SCE  0.133 1.000 0.667  1.09e-14  9.67e-07 no pg_pin
   power: CLK -> Q   0.133 0.500 0.333  2.16e-14  9.58e-07 no pg_pin
   power: internal input flop/CLK cap 0.000
   power:  CLK ((D*RESET_B)*!SCE)*Q  0.27  0.25  1.09e-14  7.27e-07 no pg_pin
   power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.27  0.25  1.06e-14  7.07e-07 no pg_pin
   power:  CLK   0.27  1.00  1.08e-14  2.88e-06 no pg_pin
   power: internal input flop/D cap 0.000
   power:  D (!CLK*RESET_B)*!SCE  0.13  0.50  2.02e-14  1.34e-06 no pg_pin
   power:  D   0.13  1.00  2.02e-14  2.69e-06 no pg_pin

Most of the excess is on the clock pin, which toggles twice a cycle on every flop whose clock runs. Over the whole
design the output's share is 0.5 mW of the 11.3 mW.

The counter flop worked by hand
-------------------------------

The flop is ``u_stats.count_running[0]$_DFF_P_`` (``sg13g2_sdfrbpq_1``), the low bit of a counter, so ``Q`` toggles
on every pixel clock. Its rates and duties are those of S3's activity file: ``CLK`` 266.4 per us at duty 0.499,
``D`` and ``Q`` 133.2 per us at 0.501 and 0.499, ``SCD`` 16.2 per us at 0.338, ``SCE`` and ``RESET_B`` constant at
0 and 1. The slews come from the engine's session: ``CLK`` 52.8 and 42.0 ps (rise and fall), ``D`` 86.3 and 66.6
ps, ``SCD`` 27.8 and 23.5 ps. The output load is 24.9 fF (8.8 fF of pins and 16.1 fF of wire). Each energy is the
mean of the rise and fall tables. An output table is read at the clock slew of the same edge and at the output
load. The probability of a condition treats the pins as independent, as the engine does.

===  ========================  ============  =======  ==========  ==============  ==========  ===========
Pin  Condition                 Energy (fJ)   P(when)  Rate (/ns)  As stated (uW)  Added (uW)  Engine (uW)
===  ========================  ============  =======  ==========  ==============  ==========  ===========
Q    ``SCE``                   21.58         0        0.1332      0               0           0
Q    ``!SCE``                  10.89         1        0.1332      1.450           1.450       0.967
Q    none                      21.58         1        0.1332      0               2.874       0.958
CLK  ``D*RESET_B*!SCE*Q``      10.92         0.25     0.2664      0.728           0.728       0.728
CLK  ``!D*RESET_B*!SCE*!Q``    10.62         0.25     0.2664      0.707           0.707       0.707
CLK  five more, under ``SCE``  9.6 to 10.9   0        0.2664      0               0           0
     or ``!RESET_B``
CLK  none                      10.80         1        0.2664      1.438           2.877       2.877
D    ``!CLK*RESET_B*!SCE``     20.17         0.5005   0.1332      1.345           1.345       1.345
D    none                      20.17         1        0.1332      1.342           2.687       2.687
SCD  ``!CLK*RESET_B*SCE``      20.21         0        0.0162      0               0           0
SCD  none                      20.21         1        0.0162      0.328           0.328       0.328
SCE  three groups              24.5 to 33.5  -        0           0               0           0
Sum                                                               7.338           12.995      10.596
===  ========================  ============  =======  ==========  ==============  ==========  ===========

"As stated" applies the conditioned groups by their probability and the unconditioned group to the rest (for
``CLK``, the half of the edges with ``D`` unlike ``Q``). "Added" weights every group by its probability and the
unconditioned group by 1, on the output too. "Engine" is the rule seen in the debug lines. Only the last one equals
the engine's figure.

Three flops
-----------

The second flop has a running clock and a nearly idle output. The third is a ``_2`` flop with a heavy load (72.7
fF). Internal power in uW, the middle three columns worked by hand:

=========================================  ======  ==========  =============  =========  ======  ==============  ==========
Flop                                       S3      Engine, P1  Engine's rule  As stated  Added   Own report, P3  Engine, P2
=========================================  ======  ==========  =============  =========  ======  ==============  ==========
``u_stats.count_running[0]$_DFF_P_``       10.596  10.596      10.596         7.338      12.995  7.339           7.342
``u_stats.tag_2[8]$_DFF_PP0_``             5.271   5.271       5.271          3.018      5.274   3.018           3.054
``u_apply.u_coef.sweep_k[0]$_DFFE_PP0P_``  9.436   9.436       9.436          6.521      11.661  6.522           6.535
=========================================  ======  ==========  =============  =========  ======  ==============  ==========

S3 is ``power/instances.tsv`` of the sign-off run. P1 is our session of the engine on S3's inputs, which gives the
same figures to every printed digit. The engine's rule worked by hand agrees with it to six digits. The power report
that our own script runs (P3, same rates, slews and loads) agrees with the tables read as stated within 0.02%. For
the idle-output flop, adding the unconditioned groups everywhere comes close to the engine only because its output
hardly toggles. P2 gives the clock pin its unconditioned table on every edge, which for that flop is 1.7% above the
conditioned table that covers most of its edges, so P2 lies 1.2% above the hand figure there.

Whole design
------------

To size each part we gave the engine edited copies of the kit's Liberty in which only the two scan flops changed,
and ran it on S3's inputs and activity:

========================================================  ==============================  =========
Liberty given to the engine                               Scan flops, internal (mW)       Total (mW)
========================================================  ==============================  =========
kit's, as sign-off reads it (P1)                          31.25                           68.03
output's unconditioned group removed                      30.73                           67.51
clock pin keeps only its unconditioned group              22.39                           59.17
every pin read as stated (P2)                             19.92                           56.70
our own script (``make virus-power``, its own SAIF)       19.84                           56.89
========================================================  ==============================  =========

Of the 11.3 mW, the clock pins account for 8.9 mW, the output for 0.5 mW and ``D``, ``SCD`` and ``SCE`` for the
remaining 2.0 mW. Given tables that it can only read as stated, the engine comes within 0.2 mW of our own figure.
That last 0.2 mW lies outside the flops' internal power and was not traced. Sign-off's 68.0 mW is therefore about
11 mW high, and the IR drop that sign-off computed at that load is on the cautious side.

Commands
--------

P1 and P2 ran in OpenROAD with one thread, in a scratch folder outside the repository, with the inputs and steps of
S3's ``power/power.tcl`` (paths in S3's run folder):

.. code-block:: tcl

   read_liberty $lib               ;# kit's typical Liberty, or the edited copy for P2
   read_liberty power/macro0.lib
   read_liberty power/macro1.lib
   read_db layout/final.odb
   read_spef parasitics/typ_1p20V_25C.spef
   set_cmd_units -time ns -capacitance pF -resistance kOhm
   source power/ports.sdc
   source activity/activity.tcl
   report_power -digits 6
   report_power -instances $flops -digits 8
   report_net -digits 6 $net
   report_dcalc -from $flop/CLK -to $flop/Q -digits 6

The engine prints its per-group lines only while it first computes an instance. For those lines we built a netlist
of one flop, gave its ports S3's rates and duties and the slews and load above (``set_input_transition``,
``set_load``, ``sta::set_power_pin_activity``), and ran ``sta::set_debug power 3`` before ``sta::instance_power``.
Each of these sessions gave the same internal power as S3 to every printed digit. P3 was the same one-flop netlist in
the layout tool (``$(PNR_RUN)``), with ``set_power_activity -pins`` and ``report_power -instances``. The hand
figures come from a short Python script that reads the cell's groups from the Liberty, interpolates the tables
bilinearly and sums them under each reading. The script and the edited Liberty copies are not kept in the
repository.

Not checked
-----------

- Liberty's own reference was not at hand, so the reading of a group without a condition as the default is ours.
- Both the engine and the hand figures treat the pins as independent. For the counter bit ``D`` is always unlike
  ``Q``, so the clock conditions never hold in fact. That changes nothing here, because the unconditioned clock
  table differs from the conditioned ones by less than 2%.
- Only three flops were worked by hand. The split over the whole design rests on the edited-Liberty runs.
- Our own script's power report gives no per-pin figures, so its rule is inferred from its per-flop totals.
- Only the typical corner and the functional mode (``SCE`` low) were looked at. A one-flop session with a clock
  defined on ``CLK`` kept the 2/3 and 1/3 weights on the output.
- The engine's source code is not on the machine and was not read.
