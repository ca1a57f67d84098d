=========================
Sign-off of release 2.1
=========================

.. sectnum::
   :suffix: .

Runs
====

Release 2.1 is commit 961550b. Every configuration was signed off from clean
checkouts, each with ``build/`` a link to an empty cache folder and the
default ``THREADS``, with the steps of ``make signoff`` run as their own
targets in up to three lanes to fit the session:

1. ``make signoff`` from a checkout of cdd232b ran the 1.0 release, the ECO
   of release 1.1, the grade, release 1.3 and release 1.4 at both grades.
   Commit cdd232b differs from 961550b only in files of release 2.1 (the
   ``lowpower/`` folder, its configurations and views, documents, records,
   ``flow/ci.mk`` and the Makefile's include and ``lowpower-signoff`` step),
   so these configurations read the same files.
2. Its release 1.5 step was stopped by the kernel's out-of-memory killer, with
   three sign-off runs on the machine, and ``make r15-signoff`` was run again
   in the same checkout with two.
3. A checkout of 961550b ran ``make r14``, ``make r15`` and
   ``make compact-signoff-1100``, and then ``make compact-signoff-1000``.
4. Another checkout of 961550b ran ``make lowpower-signoff`` (at 1.1 GHz,
   then, after a restart of the session's shell stopped the second run, at
   1.0 GHz with ``make lowpower-signoff-1000``), then ``signoff run
   --release -j 4`` of both release 2.1 configurations.

The verdicts are given in the following table.

===========================  ===================================================
Configuration                Verdict
===========================  ===================================================
``sgpm``                     SIGNOFF PASS (31)
``sgpm_eco``                 SIGNOFF OPEN as released, on its frozen and goals
                             rows
``sgpm_1100``                SIGNOFF PASS (32)
``sgpm_r13``                 SIGNOFF PASS (32)
``sgpm_r14``, ``_1000``      SIGNOFF PASS (32 each)
``sgpm_r15``, ``_1000``      SIGNOFF PASS (32 each), 2,867 s for both
``sgpm_compact_1100``        SIGNOFF PASS (32)
``sgpm_compact``             SIGNOFF PASS (32), 906 s
``sgpm_lowpower_1100``       SIGNOFF PASS (32)
``sgpm_lowpower``            SIGNOFF PASS (32), 1,374 s
===========================  ===================================================

The final DEFs rebuilt byte for byte: 1.0 100d551e, grade 6dbb22a7, 1.3
e6ab75e7, 1.4 615b987c, 1.5 ef7a7f67 and 2.0 188e031e (md5), and 2.1
f77b4c90, equal to the working build, which was laid out with ``THREADS=8``
where the clean one used 4. The lock passes.

Release runs
============

From the checkout of lane 4, ``signoff run --release -j 4`` gave SIGNOFF
PASS (32, release true) for ``signoff/sgpm_lowpower_1100.toml`` in 2,043 s
and for ``signoff/sgpm_lowpower.toml`` in 1,855 s, each with another sign-off
run beside it. Their figures equal those of the record runs of the working
build: cell_power_mw 16.205 mW at 1.1 GHz and 14.760 mW at 1.0 GHz, setup
+21.3 and +85.6 ps, hold +10.4 ps, power 81.12 and 76.47 mW.

Continuous integration
======================

``.ci/run`` in a clean clone of 5a67548, with ``HOME`` unset, passed in
1,260 s (21 min 0 s) with the 1.0 GHz release run beside it for its whole
length. The runs that must fail of the random-start reset (three
syntheses) then left CI for ``make lowpower-own-selftest``, and CI at b0910dd
passed in 1,144 s (19 min 4 s) with nothing beside it.

