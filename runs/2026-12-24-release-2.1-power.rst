=================================
Power recovery of release 2.1
=================================

.. sectnum::
   :suffix: .

Baseline
========

Release 2.0 was rebuilt with ``make compact`` (final DEF md5 188e031e, equal to
its release) and its power taken from its own configurations with
``make lowpower-breakdown-runs`` (``signoff run --only power``). The cells'
power, ``clock_power_mw + sequential_power_mw + combinational_power_mw``, is
18.539 mW at 0.909 ns and 16.883 mW at 1.0 ns, against the plan's estimates of
18.5 and 17.0 mW. The limits of 16.3 and 15.0 mW are therefore 12.1% and 11.2%
below the measured figures. ``make lowpower-breakdown`` writes the breakdown
(``lowpower/breakdown_2.0.rst``). It corrects two of the plan's figures: 155
tree buffers are ungated, drawing 2.28 mW (not 117 and 1.81 mW), and the tree
with the gates draws 4.68 mW at 0.909 ns (4.27 mW is the 1.0 ns figure). The
1,595 ungated ``clk`` flops draw 2.18 mW, ``u_blend`` is gated (452 of 457)
and open in 70.2% of the cycles, and a flop behind a closed gate draws 0.01 to
0.06 uW.

Runs
====

Each run below is a whole layout (``make lowpower`` or a trial copy of the
flow in ``build/lowpower/trial_*``) judged by ``signoff run --only power`` on
the workload at 0.909 ns, which takes about five minutes. The cells' power by
class, in mW at 0.909 ns, is given in the following table.

======================================  =====  =====  =====  ======  ===========
Run                                     Clock  Flops  Comb.  Cells   Note
======================================  =====  =====  =====  ======  ===========
Release 2.0 (``base20_1100``)           4.684  9.072  4.783  18.539
1, 14 gates, first RTL (``lp1_1100``)   -      -      -      -       bench fails
2, 14 gates (``lp2_1100``)              4.185  7.772  4.844  16.800
T1, clock buffers sized (``trial_t1``)  3.497  7.773  4.935  16.205  taken
T2, recovery on slack (``trial_t2``)    4.184  7.772  4.835  16.791
T5, T1 with macro gates (``trial_t5``)  3.342  7.775  4.996  16.113  left out
T6, T1 with skew 24 ps (``trial_t6``)   3.797  7.772  4.883  16.451  goal missed
======================================  =====  =====  =====  ======  ===========

Run 1 failed the workload on the final netlist at the first result (``CU 0
result e00e006660800964, expected e00e006010800626``), and every bench run on
the RTL failed the same way. The gate of ``u_pred``'s angle registers opened
on ``load_angle_now`` alone, but the same block also steps ``row_pos`` and
``lane_pos`` on every issued row. The gate now opens on ``load_angle_now`` or
at the end of a strip, when ``lane_pos`` steps, and ``row_pos``, which steps
with every row, stays on the free clock. The gate check's expected share for
it was written for the fixed enable (6.16%).

Run 2 saved 1.74 mW. The flops fell by 1.30 mW against 1.27 mW expected, and
the tree by 0.51 mW: the ungated part fell from 155 buffers and 2.28 mW to 101
buffers and 1.49 mW, while the gated part rose from 487 to 605 buffers and
2.31 to 2.59 mW, since every new gate has a root buffer and leaves of its own.
At 16.800 mW (1.0 ns: 15.301 mW) both goals were still missed.

The tree then drew 4.08 mW from 706 BUFx12f and BUFx16f cells. A BUFx12f that
switches every cycle draws 6.4 uW of internal power, and its leaves drive 15
to 35 clock pins. T1 let the tree builder choose BUFx4f and BUFx6f too: 151
BUFx4f, 147 BUFx6f and 281 BUFx12f came out, the tree fell by 0.69 mW, and
repair added 0.09 mW of other buffers, so the cells fell by 0.60 mW to
16.205 mW. T1 was taken into ``lowpower/flow.patch``; ``make lowpower``
then gave the same DEF (md5 f77b4c90) with ``THREADS=8`` as the trial with 6.

T2 ran ``repair_timing -recover_power 100`` after the repair at global route.
It rebuilt 168 cones and left the area unchanged (-0.0%), and the cells fell by
only 0.009 mW: the router's repair already sizes every cell for area at the
slack it aims at. Lever 4 was not taken.

Macro clock gates
=================

T5 replaced each macro's BUFx12f tap with an ICGx4DC on the same tap net and
at the same place, one a macro clock pin (12), opened by ``ce_in``, ``wen_in``
or ``ren_in``, after the goal had been met and recorded without it. The
figures, against T1, are given in the following table.

==================================  ==============  ==============
Figure at 0.909 ns                  Without (T1)    With (T5)
==================================  ==============  ==============
Macros' Liberty part (estimate)     36.91 mW        6.83 mW
Cells' power                        16.205 mW       16.113 mW
Macro-write hold at FF              +13.1 ps        +9.3 ps
Setup at SS, func                   +21.3 ps        +25.5 ps
Equivalence with synthesis          pass            12 macro clock pins differ
==================================  ==============  ==============

The gates' enables met setup at SS, but three macro-write endpoints fell below
10 ps of hold at FF, since an ICGx4DC is slower than the buffer it replaces,
and the equivalence check found the 12 macro clock pins driven by cells that
the synthesized netlist lacks. The lever stays out. Its estimate, 30.1 mW off
the macros' Liberty part and 0.09 mW off the cells (about 5% of the cells'
saving), rests on the kit's abstract model, which charges every clock edge.

T6 built the tree of T1 to a skew of 24 ps in place of 30 (``set
clock_max_skew``). The tree grew from 670 to 774 buffers and the cells to
16.451 mW, past the goal, so the skew bound stays at 30 ps.

Sign-off of the chosen layout
=============================

``make lowpower`` with T1's settings (commit 2cc47d7) was signed off with
``--record`` at both grades (``-j 6``, beside other runs). Both gave SIGNOFF
PASS (31). The figures are given in the following table.

=============================  ==============  ==============
Figure                         1.1 GHz         1.0 GHz
=============================  ==============  ==============
Cells' power (limit)           16.205 (16.3)   14.760 (15.0)
Power on the workload, TT      81.12 mW        76.47 mW
Setup at SS, func / shift      +21.3 / +707.3  +112.3 / +85.6
Hold at FF                     +10.4 ps        +10.4 ps
Static drop VDD / VSS          1.32 / 1.21%    1.21 / 1.11%
Run time                       1,276 s         1,535 s
=============================  ==============  ==============

The frozen check passed on ports, pins, pin order and outline against 2.0's
final DEF, and the LEF equals ``views/compact/sgpm.lef``. ``make
lowpower-checks`` passed: floorplan rules, 16 chains in the shift
simulation, CONFIG 0x00000510 from reset on the RTL and the final netlist,
41 islands with the farthest cell at 20.65 um, ties at REVISION 5, SLVT
8.5%, every register within 19.3 ps (SS) and 13.0 ps (FF) of its clock's
mean, the gate fan-in (90 gates), the random-start reset (3 of 3 seeds) and
the gate activity.

Open
====

- The skew over every register, the sign-off's ``clock_skew_ns``, grew from
  22.0 to 30.5 ps with the smaller clock buffers. Every register lies within
  19.3 ps of its clock's mean arrival at SS (``make lowpower-clock-registers``)
  and the port registers within 14.6 ps by the sign-off.
- The breakdown's change shares come from the RTL workload and its power from
  the sign-off's gate-level run of the same length.
