=========================
Sign-off of release 1.5
=========================

.. sectnum::
   :suffix: .

Run
===

Commit 5c54baa was cloned into an empty folder beside the locked copy, with an
empty ``build/``, and built by ``make signoff`` at the default thread count.
It builds and signs off release 1.0, release 1.1, the 1.1 GHz grade, release
1.3, release 1.4 at both grades and release 1.5 at both grades in turn, each
with the project's own checks on its layout. The release runs of release 1.5
followed in the same checkout, with ``-j 6``, the second one starting as the
first ended its DRC::

    signoff run signoff/sgpm_r15.toml --release -j 6
    signoff run signoff/sgpm_r15_1000.toml --release -j 6

Results
=======

``make signoff`` ended with status 0 after 6,946 s. The verdicts are given in
the following table.

==========================  =============================  ========
Configuration               Verdict                        Checks
==========================  =============================  ========
``sgpm.toml``               SIGNOFF PASS                   31
``sgpm_eco.toml``           SIGNOFF OPEN, as released      30
``sgpm_1100.toml``          SIGNOFF PASS                   32
``sgpm_r13.toml``           SIGNOFF PASS                   32
``sgpm_r14.toml``           SIGNOFF PASS                   32
``sgpm_r14_1000.toml``      SIGNOFF PASS                   32
``sgpm_r15.toml``           SIGNOFF PASS                   32
``sgpm_r15_1000.toml``      SIGNOFF PASS                   32
``sgpm_r15.toml``           SIGNOFF PASS (``--release``)   32, in 1,264 s
``sgpm_r15_1000.toml``      SIGNOFF PASS (``--release``)   32, in 1,266 s
==========================  =============================  ========

The release run of ``sgpm_r15.toml`` reports release true, with lock 2 of 2,
frozen 8 of 8, slack 36 of 36, goals 8 of 8, faults 5 of 5 and record 17 of
17. The base check of ``make r15`` passed on the 1.4 layout that this run
rebuilt. The final DEFs are byte-identical to those of the working builds,
as given in the following table.

=============  ==================================
Layout         MD5 of ``6_final.def``
=============  ==================================
1.0            100d551e60141268098f81969a1f2501
Grade          6dbb22a762e1196f58f1fac14dd444b3
Release 1.3    e6ab75e7a6f7655f8f2bc16574cc068e
Release 1.4    615b987c7f50cd349ca55eb9691a3505
Release 1.5    ef7a7f671b09ca75af36bdad2eebd0d0
=============  ==================================

The figures of both release 1.5 configurations equal those of the working
build (setup 0.019809 and 0.11081 ns, hold 0.009574 ns, 82.872 and 78.061 mW),
so the tables of the run record "The metal-only change of release 1.5" hold
for this run.

CI (``.ci/run`` in a clean clone with ``HOME`` unset) passed at 5c54baa in
783 s with ``make signoff`` running beside it.
