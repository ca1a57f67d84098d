=========================
Sign-off of release 1.3
=========================

.. sectnum::
   :suffix: .

Run
===

Commit 6505c47 was cloned into an empty folder with an empty ``build/`` and
built by ``make signoff`` at the default thread count, which builds and signs
off release 1.0, release 1.1, the 1.1 GHz grade and release 1.3 in turn, each
with the project's own checks on its layout. The release run of release 1.3
followed in the same checkout::

    signoff run signoff/sgpm_r13.toml --release

Results
=======

The verdicts are given in the following table, with the time at which each
configuration's sign-off ended.

======================  =============================  ========  =============================
Configuration           Verdict                        Checks    Ended (UTC)
======================  =============================  ========  =============================
``sgpm.toml``           SIGNOFF PASS                   30        01:22:44
``sgpm_eco.toml``       SIGNOFF OPEN, as released      29        01:37:25
``sgpm_1100.toml``      SIGNOFF PASS                   31        01:52:09
``sgpm_r13.toml``       SIGNOFF PASS                   31        02:06:53
``sgpm_r13.toml``,      SIGNOFF PASS                   31        02:19:31 (758 s)
``--release``
======================  =============================  ========  =============================

``make signoff`` took 3,564 s in all and ended with status 0. Release 1.1 is
open only on its frozen check and goals, the 'tool:' rows of
``signoff/pending``. The lock check had nothing to compare in this checkout,
which has no locked copy beside it, so every configuration reports it as not
applicable. In the working tree ``signoff lock`` gives LOCK PASS. The record
check passed 17 of 17 in all four configurations.

The last lines of the release run were::

    PASS  frozen       8 of 8 items passed, 181 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 52 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm_r13: 31 passed; not applicable: lock, antenna, levels

Rebuilt files
=============

The 1.0 final DEF and netlist of the clean build are byte-identical to those
of the clean build of release 1.2 (DEF md5 100d551e...). The final DEF of
release 1.3 and that of the grade are byte-identical to the working builds,
and the three committed views in ``views/r13`` equal the built ones.

Second clean run
================

Commit 47be96e (release 1.3 with its records) was cloned into an empty
folder beside the locked copy, on a newly started machine, and built the same
way: ``make signoff`` then ``signoff run signoff/sgpm_r13.toml --release``.
The verdicts are given in the following table. With the locked copy beside
the checkout the lock check ran in every configuration, so each counts one
check more than in the first run.

======================  =============================  ========  =============================
Configuration           Verdict                        Checks    Ended (UTC)
======================  =============================  ========  =============================
``sgpm.toml``           SIGNOFF PASS                   31        03:20:33
``sgpm_eco.toml``       SIGNOFF OPEN, as released      30        03:34:28
``sgpm_1100.toml``      SIGNOFF PASS                   32        03:51:15
``sgpm_r13.toml``       SIGNOFF PASS                   32        04:11:45
``sgpm_r13.toml``,      SIGNOFF PASS                   32        04:26:02 (807 s)
``--release``
======================  =============================  ========  =============================

``make signoff`` took 3,974 s and ended with status 0. The 1.0 final DEF
rebuilt byte for byte again (md5 100d551e...), and the committed views of
all three layouts equalled the built ones (rebuilt 3 of 3 in each). The
frozen check of release 1.3 gave the same figures as before: cells added
111, removed 4, resized 0, moved 0, nets rerouted 197. Setup at SS was
+33.4 ps and hold at FF +9.0 ps, as in the first run.

The frozen check of release 1.1 was run again with signoff 1.6d and stopped
with the same message, "frozen.start is the final layout itself", and its
goals had no figures, so the 'tool:' rows of ``signoff/pending`` stay and
``make eco-frozen`` (PASS, all five figures 0) still stands in for them.
