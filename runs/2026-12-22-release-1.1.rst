=======================
Sign-off of release 1.1
=======================

.. sectnum::
   :suffix: .

Run
===

Commit 3edbb1f holds release 1.1: the 1.0 sources unchanged, the ECO in
``eco/``, the testbench with ``+test=result_full`` and the crossing rounds,
``make sync-delay``, the configuration ``signoff/sgpm_eco.toml`` and its
recorded figures. It was cloned into a clean folder with an empty ``build/``
and run in one sequence::

    make signoff
    signoff run signoff/sgpm_eco.toml --release --out build/signoff/release11

``make signoff`` rebuilt synthesis and every layout stage of 1.0, ran the
project's checks and the whole sign-off of ``signoff/sgpm.toml``, then built
the ECO (patched constraints, link timing, repair stage, fill, GDS, views),
ran the project's checks on the ECO layout with ``make eco-frozen`` and
``make sync-delay``, and the whole sign-off of ``signoff/sgpm_eco.toml``. The
final DEF of 1.0 was byte-identical to that of the working tree, and the ECO's
final DEF equal to it.

Timings
=======

The timings of the sequence are given in the following table.

======================================  =============  ==========
Step                                    Ended (UTC)    Time
======================================  =============  ==========
Start                                   18:21:08
1.0 layout, checks and sign-off         18:36:18       910 s
ECO layout, checks and sign-off         18:51:43       925 s
Release run of the ECO                  19:12:10       861 s
======================================  =============  ==========

Result
======

The sign-off of the 1.0 configuration ended as before, with its exceptions
check still noting the false path inside one clock that the ECO removes::

    PASS  exceptions   3 of 3 items passed, 642 s
            note: not proved here, and so in need of the project's proof or assertion:
            the multicycle paths, or false paths inside one clock, at constraints/sgpm_common.sdc:134
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm: 31 passed; not applicable: frozen, antenna, levels

The sign-off of the ECO's configuration ended as follows::

    PASS  rebuilt      3 of 3 items passed, 1 s
    OPEN  frozen       0 of 1 items passed, 19 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  gatesim      22 of 22 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  drc          3 of 3 items passed, 591 s
    PASS  exceptions   3 of 3 items passed, 691 s
    PASS  ir           2 of 2 items passed, 793 s
    OPEN  goals        3 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 29 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sgpm_eco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels

The frozen check stopped with "frozen.start is the final layout itself",
because the ECO left the 1.0 layout unchanged, and the five goals on its
figures (cells added, removed, resized and moved, nets rerouted) had no figure
to judge. Both stand in ``signoff/pending`` as tool rows. The release run,
under which nothing may be open, therefore ended in a fail on the same two
checks and passed everything else::

    ERROR frozen       0 of 1 items passed, 20 s
    ERROR goals        3 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 32 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sgpm_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, levels

The project's own checks passed on the ECO layout::

    eco frozen: PASS, cells added 0, removed 0, resized 0, moved 0, nets rerouted 0
    sync delay: PASS, 5 runs in 1 s
    scan flops: 12262 in the netlist, 12262 in chains, 0 in none
    SLVT share 2.9% against a limit of 25%: PASS

The reset check of the RTL and the final netlist passed as well, and all
three faults of the ECO's configuration were caught.

Figures
=======

The main figures of both configurations are given in the following table.
They are equal, as the layouts are, except for the exceptions.

=====================================  ===================  ===================
Figure                                 1.0 configuration    ECO configuration
=====================================  ===================  ===================
Setup slack, func / shift, SS          +33.4 / +81.7 ps     +33.4 / +81.7 ps
Hold slack, FF / SS                    +9.0 / +22.7 ps      +9.0 / +22.7 ps
Worst scan link into a first stage     not timed            +15.0 ps hold, FF
Exceptions / endpoints they cover      10 / 744             12 / 716
Placed cells / cell area               49,666 / 8,176 um2   49,666 / 8,176 um2
Power, workload at TT                  77.4 mW              77.4 mW
Static drop, VDD                       1.50%                1.50%
Cycles per CTU / LATENCY               8,642 / 16           8,642 / 16
Line / branch coverage                 99.3% / 98.0%        99.3% / 98.0%
Mutants caught, all / control          28 of 30 / 20 of 20  28 of 30 / 20 of 20
Testbench runs / gate-level items      11 / 22              11 / 22
=====================================  ===================  ===================

What stays open
===============

Release 1.1 is not signed off by the command: its frozen check and the goals
on the frozen figures cannot run on a layout equal to its start, and the byte
comparison of ``make eco-frozen`` stands in for them. The points left open in
1.0 on mutants, the SRAM estimates and the DRC windows stay open.
