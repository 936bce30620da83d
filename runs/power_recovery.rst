Power and area recovery on the 1.2 floorplan (Y1 to Y7)
=======================================================

Release 1.3 takes power and area back on the frozen RTL and on 1.2's floorplan, pins, grid and crossing placement.
Release 1.2 (S10) drew 67.9987 mW at virus load, 11.28 mW of it in the clock trees, on 1,054,970 um2 of cells with
2,327 hold cells, and ended at +0.449 ns of setup. Nothing in the flow gave area or power back: every repair sized up
or buffered, the routed repair padded setup to 0.45 ns on the nominal extraction, and every hold repair padded to
0.10 ns.

Runs Y1 to Y7 are ``make final`` in build folders of their own, each from a copy of the flow with the change in its
row, four or five threads. Their sign-off figures come from the sign-off command on the slack, clocks, electrical and
power groups (IR too for Y4 and Y5), each in an output folder of its own, their hold cells from ``make
hold-report``, and skew and insertion from the flow's routed timing report (slow corner, every flop and SRAM clock
pin). Probes T1 to T13 ran the tree stage alone on S10's placed database.

Where the power went
--------------------

By the instances of S10's power report at virus load:

- 8,400 scan flops draw 34.2 mW, most of it the clock pins' internal power, which the RTL's clock gates set.
- 1,802 clock buffers draw 11.1 mW. The ``clk_pix`` leaves held six sinks on average (1,351 leaves for 8,141 sinks),
  and 64 buffers of the tree drove one or two loads.
- 3,463 buffers that split long nets every 400 um draw 5.1 mW, 4.3 mW of it the 822 on the crossing bus, whose
  bits toggle every cycle in the virus run. Nearly all of that is the wire's own switching, which stays.
- 3,843 tie cells take 27,891 um2. The layout tool gives each tied SRAM pin (byte masks and BIST inputs, 2,900 of
  them) a tie of its own: groups of two to eight adjacent macro pins on one tie were split again by the next design
  repair (RSZ-9912), so the ties stay.

Tree probes (T1 to T13)
-----------------------

The tree stage on S10's placed database, estimated wires at the slow corner. Buffers count both trees, and the power
is the timer's vectorless estimate of the clock group, good for comparison only.

=====  ====================================================  =======  ========  ================  ========
Probe  Tree options beside 1.2's                             Buffers  Skew ps   Latency ns        Clock mW
=====  ====================================================  =======  ========  ================  ========
T1     none (1.2)                                            1,802    312       1.873 .. 2.186    9.75
T2     gate copies allowed                                   1,802    312       same              9.75
T3     0.2 ns of useful skew                                 1,802    312       same              9.75
T4     leaf slew 0.14 ns                                     1,565    433       1.761 .. 2.194    8.13
T5     leaf slew 0.12 ns                                     1,605    376       1.721 .. 2.097    8.80
T6     clusters up to 150 um                                 1,810    246       1.915 .. 2.161    10.1
T7     0.12 ns, 150 um                                       1,673    333       1.807 .. 2.141    8.88
T8     0.13 ns, 200 um                                       1,631    289       1.701 .. 1.990    8.65
T9     0.13 ns, 300 um                                       1,562    324       2.004 .. 2.328    8.36
T10    0.14 ns, 200 um                                       1,608    344       1.831 .. 2.174    8.26
T11    0.13 ns, 120 um                                       1,694    338       1.715 .. 2.053    8.37
T12    T8, SRAM clock pins at -0.15 ns built as skew         1,824    257       2.232 .. 2.489    9.74
T13    T8, SRAM clock tree path of 0.25 ns in their views    1,620    573       1.652 .. 2.226    8.61
=====  ====================================================  =======  ========  ================  ========

Left to the libraries' pace the leaves aim at 94 ps at the registers, and the clusters stay small (six sinks on
average in S10). The builder also delays ungated branches and lone clock gates with buffers that drive a single load,
until they meet the gated subtrees, which carry a clock gate and three or four levels of their own. A slower leaf slew
alone fills the clusters but spreads the arrivals (T4, T5); wider clusters alone tighten them and cost buffers (T6).
Together (T8) the leaves fill up to the fanout limit, and buffers, skew and latency fall. T8 went into the flow. Gate
copies and useful skew changed nothing (T2, T3). T13's latency includes the 0.25 ns lead.

The single-load buffers were not removed. The builder's own fanout table for ``clk_pix`` (CTS-0016) shows 16 against
32 in T8, but it leaves out the gated subtrees. Over the whole tree, on the tree stage's database, ``make
clock-causes`` counts 149 buffers with one load in S11 against 123 in S10: 102 drive another buffer (86), 25 a clock
gate alone (5), 22 a register or SRAM (32). What brought the power down is the fuller leaves: 1,269 leaves against 1,351,
1,715 buffers in both trees against 1,802. A tree without the lone gates' balancing buffers was not found.

Runs
----

=====  ===========================================================  ======  =====  ======  ==========  =====  ==========  =====
Run    Change                                                       Power   Clock  Setup   Hold ns     Skew   Area (um2)  Hold
                                                                    mW      mW     ns      (fast)      ps                 cells
=====  ===========================================================  ======  =====  ======  ==========  =====  ==========  =====
S10    release 1.2                                                  67.999  11.28  +0.449  +0.121      379    1,054,970   2,327
Y1     routed setup margin 0.38, hold margin 0.07, power recovery   67.697  11.27  +0.310  +0.109      375    1,044,686   1,615
Y2     Y1, tree T8, hold margins by class, routed margin 0.40       65.862  9.91   +0.279  +0.103      360    1,029,382   1,193
Y3     Y2, SRAM clock lead 0.10 ns (slow) in the flow's views       66.128  10.00  +0.309  +0.118      435    1,035,545   1,043
Y4     Y2, long nets split every 600 um                             65.977  9.97   +0.281  +0.101      380    1,021,179   765
Y5     Y4, every 800 um                                             65.780  9.70   +0.244  +0.106      378    1,017,844   1,275
Y6     Y4 without the power recovery                                66.077  9.98   +0.414  +0.100      385    1,023,186   744
Y7     Y4, tree skew bound 0.2 ns, SRAM clock lead 0.10 ns          -       -      -       -           354    -           1,017
=====  ===========================================================  ======  =====  ======  ==========  =====  ==========  =====

Power, clock power, setup and hold are sign-off's; setup and hold are the worst over modes and corners. Skew is over
every flop and SRAM clock pin at the slow corner. Y2a, Y2 with an ECO stage that repaired to margins on the scaled
extraction, is in the slack correlation record: it inserted 3,472 buffers and lost 0.05 ns, and was dropped.

- Y1 gives back what the correlation allows: setup fell from +0.449 to +0.310 ns and the hold cells from 2,327 to
  1,615, but the trees were unchanged, and so was most of the power.
- Y2 adds the tree of T8 and the hold margins by class (0.06 ns, and 0.10 ns at the SRAM inputs and the crossing's
  first stage). The trees fell to 9.91 mW and the hold cells to 1,193, 507 of them on SRAM inputs. The routed skew
  fell from 379 to 360 ps and the last sink from 2.273 to 2.056 ns.
- Y4 splits long nets every 600 um instead of 400 um, so the crossing bus carries four repeaters a bit instead of
  six, and the design repair before the tree places other buffers, so the tree differs from Y2's. It met every
  target but one: 65.977 mW, 9.97 mW in the trees, 1,021,179 um2, 765 hold cells, setup +0.281 ns, hold +0.101 ns,
  IR 5.38 mV on VDD and 5.88 mV on VSS, the crossing report passed (pin to flop wire 205.7 and 124.6 um), ``clk_pix``
  skew 380 ps and insertion 2.167 ns at the slow corner. Y4 went into the flow.
- Y5 (800 um) drew 65.78 mW but setup fell to +0.244 ns, below the 0.25 ns floor, and the hold cells rose to 1,275.
  The flops drew 35.19 mW against 34.61 mW in Y4, on the slower data edges at their inputs. Rejected.
- Y6 is Y4 without the power recovery on the global routes, to measure it.

What the power recovery gained (Y6 to Y4)
-----------------------------------------

The stage runs on the repaired global routes before antennas and detailed routing. ``repair_timing
-recover_power 100`` sizes down cells and takes out buffers that do not pay on every path whose setup slack at the
slow corner is above ``recover_setup_margin`` (0.40 ns) and keeps that margin, then design repair restores the slew
and load limits with their 15% in hand, and hold is repaired again at the fast corner with the class margins. In Y4
it resized 1,338 cells, 1,055 of them down, and took no buffer out. Against Y6:

=================  ==========  ==========  ===========  ==========  ==========
Class              Y6 um2      Y4 um2      Change um2   Y6 mW       Y4 mW
=================  ==========  ==========  ===========  ==========  ==========
Logic              361,096     360,153     -943         11.50       11.46
Repair buffers     56,285      55,361      -924         4.72        4.64
Long-net buffers   12,075      11,922      -153         3.11        3.12
Hold cells         6,692       6,840       +148         0.05        0.07
All cells          1,023,186   1,021,179   -2,007       66.08       65.98
=================  ==========  ==========  ===========  ==========  ==========

The gain is small, 0.10 mW and 0.2% of the area, and costs 0.13 ns of setup at sign-off, because the routed repair
after it sizes the paths that it left near its margin up again. The tree settings (Y1 to Y2) and the long-net length
(Y2 to Y4) gave the rest.

SRAM inputs: three attempts
---------------------------

The SRAM inputs' hold at the fast corner is 0.36 to 0.41 ns (``A_DIN``, Liberty), against about 0.23 ns of clock to
output of the launching flop, so a data input launched from a flop clocked with its macro needs about 0.2 ns of delay.
``make clock-causes`` sets each macro's clock pin against the registers that launch into it and capture from it
(``sram_clock.rpt``). On S10 the launching registers arrived 0.044 ns after their macro on average at the fast
corner (-0.002 to 0.099 ns by macro), and on Y4 0.072 ns after (0.034 to 0.109 ns). The target of 300 hold cells
on the SRAM inputs would need the macros about 0.2 ns ahead of their launching registers at the fast corner, 0.35 ns
at the slow one.

1. Margins by class (Y2, Y4): 507 and 515 cells. The count follows the clock, not the margin.
2. A clock lead in the tree (Y3): the flow's SRAM views carry a clock tree path of 0.10, 0.07 and 0.05 ns on
   ``A_CLK`` at the slow, typical and fast corners, which the tree builder balances against and the timer leaves out
   of its arrivals (``scripts/sram_views.py``, not kept). 454 cells, but ``clk_pix`` skew rose to 435 ps against the
   400 ps target, since the macros became the earliest sinks.
3. A tighter tree with the same lead (Y7, skew bound 0.2 ns): skew 354 ps, but 615 cells, as the builder moved the
   launching registers with the macros.

The target is listed as missed with Y4's 515 cells. What limits it is the 400 ps skew target: every flop's arrival
already spreads over about 0.2 ns at the slow corner, and the macros would have to stand 0.35 ns before their
launching registers.

Release 1.3 against 1.2 (S10 to S11)
------------------------------------

S11 is the clean-checkout sign-off of Y4's settings and built Y4's DEF again (Full sign-off of the routed block).
Power by group is sign-off's at virus load:

=====================  ==========  ==========  ==========
Power group            S10 (mW)    S11 (mW)    Change
=====================  ==========  ==========  ==========
Sequential             34.159      34.607      +0.448
Combinational          21.253      20.088      -1.165
Clock                  11.279      9.973       -1.306
Macro                  1.308       1.308       0.000
Total                  67.999      65.977      -2.022
=====================  ==========  ==========  ==========

Area and power of the instances by class, from sign-off's instance power list and the cells' LEF sizes. Classes go
by instance name: hold cells are those that hold repair inserted (``hold*``), and the buffers that it resized into
delay cells stay in their own class.

=================  ========  ==========  ========  ========  ==========  ========
Class              S10       S10 um2     S10 mW    S11       S11 um2     S11 mW
=================  ========  ==========  ========  ========  ==========  ========
Flops              8,400     534,275     34.16     8,400     534,045     34.61
Logic              37,337    361,688     11.45     37,268    360,153     11.46
Repair buffers     7,201     56,591      3.73      7,187     55,361      4.64
Ties               3,843     27,891      0.00      3,843     27,891      0.00
Clock buffers      1,802     26,487      11.14     1,715     21,312      9.83
Long-net buffers   3,463     26,476      5.09      1,568     11,922      3.12
Hold cells         2,100     17,783      0.22      601       6,840       0.07
Port buffers       364       3,720       0.91      364       3,611       0.94
All cells          64,521    1,054,970   68.00     60,954    1,021,179   65.98
=================  ========  ==========  ========  ========  ==========  ========

Hold cells by the pins that they feed (``make hold-report``, fast corner, resized buffers included):

=====================  ======  ======
Class                  S10     S11
=====================  ======  ======
Scan path              48      19
Functional data        1,436   204
SRAM inputs            798     515
Output ports           38      11
Mixed                  7       16
Total                  2,327   765
Area (um2)             21,230  9,268
=====================  ======  ======

Clock figures (``make clock-report`` on the routed database, tree stage figures from the tree builder):

=========================================  ==================  ==================
Figure                                     S10                 S11
=========================================  ==================  ==================
``clk_pix`` latency, slow                  1.894 .. 2.273 ns   1.787 .. 2.167 ns
``clk_pix`` skew, slow / typical / fast    379 / 268 / 206 ps  380 / 232 / 171 ps
``clk_fab`` skew, slow / typical / fast    71 / 49 / 40 ps     66 / 42 / 26 ps
``clk_pix`` leaves, path depth             1,351, 8 to 10      1,269, 7 to 9
Clock buffers, both trees                  1,802               1,715
Clock tree power at virus load             11.28 mW            9.97 mW
Worst clock slew at a register (typical)   89 ps               93 ps
=========================================  ==================  ==================

Not checked: no variant was repeated with another placement seed; Y4 with four threads and S11 with eight gave the
same DEF. Y7 went no further than the flow's own reports. The stream power of the trials was not measured; that of
1.3's layout is in the integration notes (section Power).
