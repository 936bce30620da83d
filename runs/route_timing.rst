Routed timing: the read enable of the capture flops (R1 to R4)
==============================================================

The first complete route (R1) closed detailed routing in 38 s with no marker, no antenna violation and no open, but
the extracted timing at the slow corner missed by 1.14 ns in the functional mode (TNS -80.35 ns), where the global
routes had promised +0.43 ns. The worst paths all ended at SRAM capture flops:

.. code-block:: text

   Startpoint: u_smoother.u_state_ram[1].read_pending$_DFF_P_
   Endpoint: u_smoother.u_state_ram[1].read_data[29]$_DFFE_PP_
     6    0.17    0.47    0.74    2.55 v u_smoother.u_state_ram[1].read_pending$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     6    0.18    0.60    0.66    3.21 ^ rebuffer10760/Y (sg13g2_inv_2)
     ...
     1    0.11    0.67    0.61    9.65 ^ _048111_/Y (sg13g2_inv_1)
                                 -1.14   slack (VIOLATED)

Diagnosis
---------

- The read enable (``read_pending``) of a macro's capture flops spans its whole 600 to 780 um pin edge, and repair
  had grown it into a chain of small inverters with 0.1 to 0.2 pF on each stage. The enable flop itself stood
  outside the channel.
- The capture flop of this bit stood 410 um from its gates at the pin (0.11 pF on its D input). The placement stage
  puts the cells behind each read data pin back beside the pin, but followed the net for three cells only; a buffer
  that placement had put behind the pin made the flop the fourth.
- The estimates from the global routes and the flow's own repair on them see neither the length of these nets in
  full nor the 12% of extra capacitance at which sign-off times the slow corner.

Fixes
-----

- R2: repair on the extracted wires after detailed routing (routing again and extracting again each round, a round
  that loses is undone), with a setup margin of 0.15 ns, and no layer adjustment left at global route. The repair
  reached +0.197 ns on its own extraction, which is -0.21 ns with sign-off's slow-corner capacitance.
- R3: the cells behind each read data pin are followed through six cells, the read enable flop is placed at the
  middle of its macro's pin edge, design repair splits nets longer than 400 um before the tree, and the routed repair
  aims 0.45 ns above zero.
- R4, after sign-off run S1 (``signoff_full.rst``): every port that switches gets a buffer that repairs keep, and
  design repair keeps 15% of each slew and load limit in hand, before the tree, on the global routes and on the
  extracted wires. Setup at the slow corner fell to +0.03 ns on the flow's extraction, +0.09 ns on sign-off's. A
  routed margin of 0.6 ns instead of 0.45 gave the same +0.03 ns with less hold slack, so 0.45 stays. The worst
  path is still a read enable of a STATE macro, through a chain of small inverters from placement.

================================  ==========  ==========  ==========  ==========
Figure                            R1          R2          R3          R4
================================  ==========  ==========  ==========  ==========
Worst setup, func, slow           -1.14 ns    -0.21 ns    +0.27 ns    +0.03 ns
Setup TNS, func, slow             -80.35 ns   -3.34 ns    0.00 ns     0.00 ns
Hold, worst over all corners      +0.08 ns    +0.13 ns    +0.14 ns    +0.14 ns
Router markers, antennas, opens   0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
Global route overflow             22          0           0           0
================================  ==========  ==========  ==========  ==========

R4 at every corner, from ``build/flow/route/timing`` (extracted wires, one session a mode and corner):

=========  =======  ===========  ===========  ==========  =========================  =========
Mode       Corner   Setup WNS    Worst setup  Worst hold  clk_pix latency            Skew
=========  =======  ===========  ===========  ==========  =========================  =========
func       slow     0.00         +0.03        +0.38       1.526 .. 1.945 ns          0.420 ns
func       typ      0.00         +2.21        +0.25       0.934 .. 1.225 ns          0.291 ns
func       fast     0.00         +2.81        +0.14       0.604 .. 0.843 ns          0.239 ns
shift      slow     0.00         +16.11       +0.38       as func                    as func
shift      fast     0.00         +18.49       +0.14       as func                    as func
=========  =======  ===========  ===========  ==========  =========================  =========

The latencies are taken midway between early and late arrival at every flop and SRAM clock pin of ``clk_pix``;
``clk_fab`` has 0.92 ns at the slow corner with 13 ps of skew. Sign-off's own figures are in ``signoff_full.rst``.
