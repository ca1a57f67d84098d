================================
Closure of the 1.1 GHz grade
================================

.. sectnum::
   :suffix: .

Run
===

The first layout of the grade was built by ``make grade`` at commit c1862e0:
the 1.0 flow, unchanged, run in ``build/grade`` from a copy of its scripts and
constraints with release 1.1's patch and ``grade/constraints.patch`` applied,
on the synthesized netlist of 1.0. The only change against 1.0 is therefore
the period of ``clk`` (909 ps), the 909 ps bounds and the ``rst_n`` lines of
review item G1. The flow took 80 s on 4 threads. Its timing repair runs after
the clock tree, at global routing and on the extracted routes, each time at
both corners with a hold target of 10 ps, and it sizes cells, buffers and
swaps threshold voltage on the cones that miss.

The starting point (run record "Starting point of the 1.1 GHz grade") showed
that every failing path is cell delay, so the first idea to judge was the
repair itself at the new period, before any placement or RTL change.

Stages
======

Each stage's own figures in func are given in the following table, in ps,
against the 1.0 flow. Placement is timed with ideal clocks and estimated
wires, the later stages with the built tree.

===============================  ================  ================
Stage, setup WNS / hold WNS      1.0 (1.0 ns)      grade (0.909 ns)
===============================  ================  ================
Detailed placement, SS           +10.4 / +17.2     -88.2 / +17.2
Clock tree and repair, SS / FF   +24.7 / +10.0     +18.5 / +9.3
Global routing, before repair    +16.3 / -1.1      +13.6 / -4.6
Global routing, after repair     +16.3 / +10.0     +13.6 / +10.0
Extracted routes, SS             +17.6 / +22.7     +16.7 / +19.4
Extracted routes, FF hold        +10.1             +10.1
Sign-off, SS setup / FF hold     +33.4 / +9.0      +23.0 / +8.8
===============================  ================  ================

The misses at placement (-88.2 ps, TNS -685.5 ps) were closed by the repair
after the clock tree, and global routing held them with no further work, so
detailed routing was started. Global routing left 1.4% of the die above the
router's capacity, as 1.0 did (1.5%), and detailed routing ended with no
violation.

Sign-off
========

The grade's whole sign-off (``signoff/sgpm_1100.toml``, run at commit 05d300c,
14 min 41 s) ended::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF PASS sgpm_1100: 31 passed; not applicable: antenna, levels, record

The worst slack of each class, from ``scripts/compare_runs.py`` against the
1.0 sign-off, is given in the following table, in ps.

=======================  ==================  ==================  ==================
Class                    Setup SS func       Setup FF func       Hold FF func
                         1.0 / grade         1.0 / grade         1.0 / grade
=======================  ==================  ==================  ==================
Register to register     +33.4 / +23.0       +445.6 / +391.9     +9.2 / +8.8
Port input               +73.8 / +31.7       +242.5 / +180.4     +9.0 / +9.0
Port output              +150.1 / +102.1     +278.9 / +197.7     +50.3 / +43.6
Macro write              +227.2 / +202.7     +581.1 / +518.1     +10.3 / +12.0
Crossing                 +181.0 / +172.7     +574.9 / +505.9     +67.2 / +71.4
Scan                     +179.9 / +143.2     +305.8 / +232.4     +9.4 / +8.9
=======================  ==================  ==================  ==================

In shift the worst setup at SS moved from +81.7 ps (``rst_n`` into
``nbr_ready``, bounded) to +728.9 ps (a snapshot crossing), because ``rst_n``
is now timed against the 10 ns shift clock. Its hold in shift at FF is
+37.0 ps into the core reset synchroniser, the only flop that it reaches with
the scan enable held. Hold in shift equals hold in func at every corner, as at
1.0.

Paths after the repair
======================

The worst 20 paths of the grade (``make grade-paths``) are the same families
as at the start: the reference descriptor into the projection accumulators
and lane positions, the blend weights and the SATD pair sums. They now spend
703 to 754 ps in 14 to 27 cells, 1 to 23 of them SLVT, and at most 6 ps in
wire. The worst ``res_ready`` path went from 321.1 ps of cell delay through 9
cells (4 SLVT) at -20.1 ps by the flow's extraction to 258.6 ps through 9
cells (5 SLVT) at +31.3 ps. Its flops kept their places along the south edge.

The cell figures are given in the following table.

==========================  ================  ================
Figure                      1.0               grade
==========================  ================  ================
Placed cells                49,666            50,341
SLVT cells (share)          1,462 (2.9%)      3,082 (6.1%)
Cell area                   8,176 um2         8,275 um2
Power, TT, workload         77.4 mW           82.9 mW
Leakage, TT                 1.35 mW           1.36 mW
Static drop VDD / VSS       1.50% / 1.26%     1.79% / 1.35%
``clk`` insertion at SS     231.3 ps          252.2 ps
Skew / port register skew   30.1 / 8.5 ps     28.5 / 14.5 ps
==========================  ================  ================

Not tried
=========

Unit regions, macro moves, a cloned ``res_ready`` term, useful skew and any
RTL change were not tried, because the first run met every target and wire
is under 1% of each worst path. The hold margin at FF is +8.8 ps against the
flow's 10 ps target, 1.2 ps under it, as at 1.0 (+9.0 ps).
