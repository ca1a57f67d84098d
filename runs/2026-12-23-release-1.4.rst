=========================
Sign-off of release 1.4
=========================

.. sectnum::
   :suffix: .

Run
===

Commit 5a733bd was cloned into an empty folder beside the locked copy, with an
empty ``build/``, and built by ``make signoff`` at the default thread count.
It builds and signs off release 1.0, release 1.1, the 1.1 GHz grade, release
1.3 and release 1.4 at both grades in turn, each with the project's own checks
on its layout. The release runs of release 1.4 followed in the same
checkout::

    signoff run signoff/sgpm_r14.toml --release
    signoff run signoff/sgpm_r14_1000.toml --release

Results
=======

The verdicts are given in the following table, with the time at which each
configuration's report was written. The reports of both release 1.4
configurations in ``make signoff`` were replaced by those of the release runs,
so their times come from the log.

==========================  =============================  ========  =============================
Configuration               Verdict                        Checks    Ended (UTC)
==========================  =============================  ========  =============================
``sgpm.toml``               SIGNOFF PASS                   31        09:08:30
``sgpm_eco.toml``           SIGNOFF OPEN, as released      30        09:20:15
``sgpm_1100.toml``          SIGNOFF PASS                   32        09:33:33
``sgpm_r13.toml``           SIGNOFF PASS                   32        09:51:56
``sgpm_r14.toml``           SIGNOFF PASS                   32        before 10:19
``sgpm_r14_1000.toml``      SIGNOFF PASS                   32        10:19:33
``sgpm_r14.toml``           SIGNOFF PASS (``--release``)   32        10:30:51
``sgpm_r14_1000.toml``      SIGNOFF PASS (``--release``)   32        10:42:40
==========================  =============================  ========  =============================

``make signoff`` took 5,061 s in all and ended with status 0. Release 1.1 is
open only on its frozen check and goals, the 'tool:' rows of
``signoff/pending``. The lock, faults and record checks passed in every
configuration (record 17 of 17). The own checks of release 1.4 wrote their six reports
into ``build/r14/checks/own``. The release runs took 685 s (1.1 GHz) and 709 s (1.0
GHz), with report ``release`` true, signoff 1.6d and nothing left unrun. CI
(``.ci/run`` in a clean clone of the same commit, HOME unset) ran beside
``make signoff`` and passed in 726 s.

The last lines of the release runs were::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 167 s
    PASS  slack        36 of 36 items passed, 249 s
    PASS  power        4 of 4 items passed, 297 s
    PASS  faults       5 of 5 items passed, 22 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm_r14: 32 passed; not applicable: antenna, levels

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 191 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  faults       5 of 5 items passed, 22 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm_r14_1000: 32 passed; not applicable: antenna, levels

Their figures lines gave setup 0.020884 ns and hold 0.010211 ns at 0.909 ns
with 82.872 mW, and setup 0.11188 ns and hold 0.010211 ns at 1 ns with
78.061 mW, equal to those of the working build.

Rebuilt files
=============

The final DEFs of the clean build are byte-identical to the released ones:
1.0 (100d551e...), the grade (6dbb22a7...) and release 1.3 (e6ab75e7...).
The final DEF of release 1.4 is byte-identical to the working build
(615b987c...), and the three committed views in ``views/r14`` equal the built
ones in both configurations.

Figures
=======

The figures of release 1.4 against release 1.2 at 0.909 ns and release 1.3 at
1.0 ns, from the reports of this run by ``scripts/compare_runs.py``, are given
in the following table, in ps for slack.

=============================  ============  ============  ============  ============
Figure                         Release 1.2   1.4, 1.1 GHz  Release 1.3   1.4, 1.0 GHz
=============================  ============  ============  ============  ============
Setup SS func, reg to reg      +23.0         +23.9         +33.4         +114.9
Setup SS func, port input      +31.7         +20.9         +68.2         +111.9
Setup SS func, port output     +102.1        +108.8        +150.4        +199.8
Setup SS func, macro write     +202.7        +205.7        +227.6        +296.7
Setup SS func, crossing        +172.7        +178.7        +180.9        +269.7
Setup SS func, scan            +143.2        +140.4        +175.0        +231.4
Setup FF func, reg to reg      +391.9        +393.3        +446.1        +484.3
Setup SS shift, worst          +728.9        +731.0        +80.6         +192.7
Hold FF, reg to reg            +8.8          +10.2         +9.2          +10.2
Hold FF, port input            +9.0          +10.9         +9.1          +10.9
Hold FF, scan                  +8.9          +10.9         +9.0          +10.9
Hold FF, macro write           +12.0         +11.1         +10.3         +11.1
Hold SS, worst                 +18.5         +16.9         +22.6         +16.9
Power, TT, workload (mW)       82.9          82.87         77.42         78.06
Drop VDD / VSS (%)             1.79 / 1.35   1.65 / 1.36   1.50 / 1.26   1.51 / 1.26
Placed cells                   50,341        51,922        49,773        51,922
Cell area (um2)                8,274.6       8,413.7       8,192.4       8,413.7
``clk`` insertion at SS        252.2         246.4         231.6         246.4
``clk`` skew / port skew       28.5 / 14.5   23.5 / 12.2   30.5 / 9.0    23.5 / 12.2
=============================  ============  ============  ============  ============

In shift at 1.0 ns the worst path is ``rst_n`` into ``nbr_ready``, which
release 1.1's constraints bound. Hold is the same at both grades, because the
two configurations share the fast corner's clocks and paths. The project's
checks gave the same figures in both: SLVT 4.4% of the cells (2,298 of
51,918 counted), scan chains 0 to 5 at 820 flops and true, 6 to 14 at 819 and
inverted, and 15 on ``hclk`` at 77 and inverted, the four-state reset with
CONFIG 0x00000210 on the RTL and the final netlist, and 41 islands, 533 cells
and 82 flops in the synthesized and final netlists.
