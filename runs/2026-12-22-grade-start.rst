=====================================
Starting point of the 1.1 GHz grade
=====================================

.. sectnum::
   :suffix: .

Run
===

The final layout of release 1.0 (commit a6bf874) was timed under release 1.1's
constraints with the ``clk`` period lowered to 909 ps and every
``set_max_delay`` to 909 ps, nothing else changed, with its extracted
parasitics, in both modes at SS, TT and FF. This is ``make grade-start``: the
sign-off command's slack check on the 1.0 layout (``-D
layout=build/layout/6_final``, run folder ``build/signoff/grade_start``),
``scripts/margin_classes.py --units`` on its endpoints, and
``grade/flow/worst_paths.tcl`` for the worst 20 setup paths and the worst
``res_ready`` paths in func at SS, with the flow's own extraction. The run
took 5 minutes.

The sign-off's lines::

    FAIL  slack        34 of 36 items passed, 295 s
            fail setup/func/SS: -0.057579 ns (at least 0), u_ref.step[0]$_DFFE_PP_/QN to
              u_ref.g_ring[15].body[48]$_DFF_P_/D; 252 of 26054 endpoints miss, by 7.186 ns in all
            fail output_setup/shift/SS: -0.009284 ns (at least 0), rst_n to nbr_ready; 2 of 116
              endpoints miss, by 0.01261 ns in all

Failing endpoints
=================

Hold at FF is unchanged by the period (+9.0 ps in both modes), and so are the
setup of every class at FF and the crossings, which keep +90.0 ps under the
lower bound. The worst setup slack of each class at SS is given in the
following table, with the count of failing endpoints.

=====================================  ===========  ===========  ========
Class, SS                              1.0 ns       0.909 ns     Failing
=====================================  ===========  ===========  ========
Register to register, func             +33.4 ps     -57.6 ps     235
Port input, func (``res_ready``)       +73.8 ps     -17.2 ps     17
Port output, func                      +150.1 ps    +59.1 ps     0
Macro write, func                      +227.2 ps    +136.2 ps    0
Crossing, func                         +181.0 ps    +90.0 ps     0
``rst_n`` to ports, shift              +81.7 ps     -9.3 ps      2
=====================================  ===========  ===========  ========

The failing endpoints of func by unit are given in the following table, with
the worst slack and the sum of the misses.

==============  =====  ==========  ===========
Unit            Ends   Worst       Sum
==============  =====  ==========  ===========
``u_ref``       33     -57.6 ps    -1,193 ps
``u_pred``      104    -55.5 ps    -3,006 ps
``u_satd``      84     -55.3 ps    -2,505 ps
``u_blend``     14     -53.9 ps    -383 ps
``u_select``    17     -17.2 ps    -99 ps
==============  =====  ==========  ===========

The two shift misses are ``rst_n`` into ``nbr_ready`` (-9.3 ps) and
``res_valid`` (-3.3 ps), through the reset bypass of ``test_mode``. They are
bounded by the common ``set_max_delay`` on ``rst_n`` alone, since ``rst_n`` has
no input delay in shift. This is the case of review item G1.

Worst paths
===========

The worst 20 setup paths in func at SS, by the flow's own extraction, are
given below, in ps and um (``build/grade/start/worst_paths.rpt``). The flow's
extraction reads these up to 16 ps worse than the sign-off's.

::

    rank  slack   cell  wire stages slvt  from    to      from_xy      to_xy        span
    1     -73.4  833.3   3.3   27    14   u_ref   u_pred  74.1,132.4   78.6,142.2   14.2
    2     -70.8  845.4   2.3   27     5   u_satd  u_satd  134.8,37.4   139.0,26.1   15.6
    3     -70.4  831.1   3.3   27    15   u_ref   u_pred  74.1,132.4   78.5,141.1   13.0
    4     -65.1  829.3   2.3   26     5   u_satd  u_satd  133.1,37.4   140.2,25.8   18.7
    5     -64.6  806.9   4.6   26    10   u_ref   u_ref   104.5,148.9  129.5,155.7  31.8
    6     -63.5  814.6   4.0   25     7   u_ref   u_pred  73.7,133.2   95.1,127.3   27.3
    7     -63.2  818.5   5.9   27    11   u_cmd   u_ref   101.5,146.5  129.1,154.0  35.1
    8     -62.3  815.6  11.0   20     3   u_pred  u_pred  111.9,141.6  132.7,122.7  39.7
    ...
    20    -59.2  810.9  11.3   19     3   u_pred  u_pred  111.9,141.6  128.5,117.0  41.2

They fall into five families: the reference window descriptor into the
projection accumulators and lane positions of the predictor (west of the
central column, y 124 to 143 um), the SATD pair sums (central column, y 26 to
37 um), the step counter of the reference ring and the descriptor read of the
command unit into ring 15 (y 146 to 156 um), and the predictor's first-stage
start into its slopes. Every path spends 807 to 845 ps in 19 to 27 cells and
2 to 12 ps in wire, over spans of 13 to 43 um, and only 3 to 15 of its cells
are SLVT.

The worst ``res_ready`` path (``build/grade/start/res_ready_paths.rpt``)
runs from the pin at (90.6, 0.2) to ``u_select.res_data[51]`` at (140.5, 7.2),
through 9 cells of which 4 are SLVT, 321.1 ps of cell delay and 19.4 ps of
wire, at -20.1 ps.

Diagnosis and order of the fixes
================================

Wire is 1% of every failing path, so neither unit regions nor moved macros
can recover 58 ps. The paths are deep and mostly on LVT and RVT, with 2.9% of
all cells on SLVT, so the first lever is cell speed on the failing cones: SLVT
and sizing within the 25% share, which the flow's timing repair does once it
is given the grade's period. The ``rst_n`` misses in shift are a constraint
fault and are closed in the constraints (G1). ``res_ready`` is closed by the
same repair on its cone (G2), and placement at the ``res_*`` pins is kept in
reserve, since its flops already lie within 12 um of the south edge.
