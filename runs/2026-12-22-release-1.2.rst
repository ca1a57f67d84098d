=======================
Sign-off of release 1.2
=======================

.. sectnum::
   :suffix: .

Run
===

Commit 59da9ab holds release 1.2: the 1.0 sources and release 1.1 unchanged,
the grade in ``grade/``, the configuration ``signoff/sgpm_1100.toml`` with its
limits and recorded figures, and the grade's views in ``views/1100``. It was
cloned into a clean folder with an empty ``build/`` and run in one sequence::

    make signoff
    signoff run signoff/sgpm_1100.toml --release

``make signoff`` rebuilt synthesis and every layout stage of 1.0, ran the
project's checks and the whole sign-off of ``signoff/sgpm.toml``, then built
and signed off the ECO of release 1.1 as before, and then built the grade
(``make grade``), ran the project's checks on its layout and the whole
sign-off of ``signoff/sgpm_1100.toml``.

The final DEF and netlist of 1.0 were byte-identical to those of the release
1.0 build, and its three committed views equal to the built ones. The grade's
final DEF was byte-identical to the one of the working tree that gave the
figures of run record "Closure of the 1.1 GHz grade", and its three views
equal to those committed in ``views/1100``.

Timings
=======

The timings of the sequence are given in the following table.

======================================  =============  ==========
Step                                    Ended (UTC)    Time
======================================  =============  ==========
Start                                   22:11:14
1.0 layout, checks and sign-off         22:27:01       947 s
ECO layout, checks and sign-off         22:42:04       903 s
Grade layout, checks and sign-off       22:57:03       899 s
Release run of the grade                23:09:45       762 s
======================================  =============  ==========

Result
======

The 1.0 configuration gave its released verdict::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 gave its released verdict, with the same open rows::

    OPEN  frozen       0 of 1 items passed
    SIGNOFF OPEN sgpm_eco (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, levels

The frozen check of release 1.1 was also run again alone with the sign-off
command at version 1.6d (``--only frozen,goals``), and stopped as before with
"frozen.start is the final layout itself". Its rows stay in
``signoff/pending``.

The grade's configuration::

    PASS  frozen       4 of 4 items passed, 194 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  power        4 of 4 items passed, 327 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  exceptions   3 of 3 items passed, 708 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 38 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=82.89 period_ns=0.909 setup_slack_ns=0.022972
      hold_slack_ns=0.008762 exceptions=12 excepted_endpoints=212 max_delays_ns=0.909
    SIGNOFF PASS sgpm_1100: 32 passed; not applicable: antenna, levels

The project's checks on the grade's layout passed: the scan shift simulation
through all 16 chains (12,262 scan flops, all in chains), the four-state reset
simulation of the RTL and the final netlist, the SLVT share (6.1% against
25%), the floorplan and scan check (utilisation 45.62% at the floorplan, both
M7 bands free, every pin on its edge) and the clock reports.

The release run of the grade passed every check that the ordinary run did,
with the same figures, and found nothing more::

    PASS  frozen       4 of 4 items passed, 188 s
    PASS  slack        36 of 36 items passed, 270 s
    PASS  faults       4 of 4 items passed, 40 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm_1100: 32 passed; not applicable: antenna, levels

Not run
=======

The DRC deck of the sign-off samples 99 of the 494 windows of the die in each
run, in the grade as in 1.0. Figures through the SRAM macros are estimates.
