=============================
Clean sign-off of every part
=============================

.. sectnum::
   :suffix: .

Fault
=====

The block's sources (``build/r14/src``) and release 2.0's
(``build/compact/src``) take release 1.5's bench change, whose bench reads
the case files from ``build/r15/src/tests/cases``. That folder is the copy
that ``make r15-src`` writes, and the sign-off targets of the block and of
release 2.0 did not ask for it; only the CI targets and the sign-off targets
of releases 2.1, 3.0 and 3.1 did. In a checkout where no such target had run
first, ``make signoff`` stopped at the block's sign-off: every bench,
coverage, gate-level, power and drop item that runs the testbench found no
case file (``$readmem file not found`` for ``workload``, ``stalls_1`` and the
others).

Mend
====

``r14-src`` and ``compact-src`` now depend on ``r15-src`` (commit a0c6c03),
so that every target that needs either copy gets the case folder its bench
reads. The sign-off targets of the grade, the block and release 2.0 now also
build the final layout that their frozen check starts from (the 1.0 flow's
for the grade and the block, the block's for release 2.0; commit 005afbb), as
those of releases 2.1, 3.0 and 3.1 already did. Neither change alters a
source, a layout input or a sign-off configuration.

Clean run
=========

Commit 005afbb was cloned into a folder of its own, with ``build/`` a new
link to an empty folder, and ``make signoff`` ran there from nothing. It ran
to its end and exited 0 in 9,076 s (151 min 16 s; for its first 17 minutes a
CI run shared the machine). Each sign-off ran with the command's own core
count. The results are given in the following table, from the runs'
``report.json``.

==========================  ========================  =======  ======  ========  ======
Configuration               Verdict                   Setup    Hold    Area um2  Synth
                                                      SS ps    FF ps             cells
==========================  ========================  =======  ======  ========  ======
``sgpm`` (1.0 flow)         SIGNOFF PASS (31)         +21.8    +8.5    8,060.3   37,162
``sgpm_1100`` (grade)       SIGNOFF PASS (32)         +20.7    +7.5    8,064.7   37,162
``sgpm_r14`` (1.5.1)        SIGNOFF PASS (32)         +34.0    +8.8    8,291.9   38,696
``sgpm_r14_1000`` (1.5.1)   SIGNOFF PASS (32)         +110.6   +8.8    8,291.9   38,696
``sgpm_compact_1100``       SIGNOFF PASS (32)         +31.8    +9.9    8,361.3   38,677
``sgpm_compact``            SIGNOFF PASS (32)         +117.0   +9.9    8,361.3   38,677
``sgpm_lowpower_1100``      SIGNOFF PASS (32)         +24.1    +10.7   8,236.4   38,688
``sgpm_lowpower``           SIGNOFF PASS (32)         +112.7   +10.7   8,236.4   38,688
``sgpm_deep`` (3.0.1)       SIGNOFF PASS (31)         +28.1    +9.6    7,765.2   35,734
``sgpm_area`` (3.1)         SIGNOFF OPEN (30)         +24.9    +8.4    7,254.0   34,717
==========================  ========================  =======  ======  ========  ======

Setup is the figure ``setup_slack_ns``, the least over the modes: at 1.0 GHz
it is the shift mode's (the func mode's is given in the README's tables).
Release 3.1 is open on its goals alone, on the pending ``cell_power_mw`` row
(10.746 mW recorded beside it); no other item of any part failed or stayed
open. Cells' power of release 2.1: 16.245 mW at 0.909 ns and 14.799 mW at
1.0 ns (limits 16.3 and 15.0).

The final DEFs of the clean run have the md5 sums of the released and
recorded layouts: 8d3908d4 (1.0 flow), 1d9a6bc3 (grade), fafc0ddb (block),
7002506d (2.0), 0cbadf1d (2.1), da91c1f3 (3.0) and 8cd35674 (3.1). All
figures above equal those of the record runs at commit 7cc92c1 (run record
"Predictor mend").

CI
==

A second clean clone of 005afbb ran ``.ci/run`` with ``HOME`` unset and
passed in 1,038 s (17 min 18 s), beside the first 17 minutes of the run
above. CI does not run ``make signoff``, which takes two and a half hours;
this record is that target's test.

A clean clone of 99a550a (this record's text and one comment of
``eco/r15/r15.mk`` after 005afbb) passed ``.ci/run`` with ``HOME`` unset in
884 s (14 min 44 s), alone on the machine.

Not run
=======

The release runs (``--release``) were not repeated: no layout, source or
configuration changed since those at commit 7cc92c1, and the DEFs are equal.

Pending rows tried again
========================

The ``tool:`` rows of release 1.1 were tried again with signoff 1.6d: in a
clean checkout of 96a50f4, where the ECO runs, ``make gds final views`` and
``make eco`` built the 1.0 layout and the ECO, and ``signoff run
signoff/sgpm_eco.toml --only frozen,goals`` stopped again with "frozen.start
is the final layout itself", so the rows stay. Its goals item failed there
only because a run of these two checks measures neither the bench's nor the
die's figures.
