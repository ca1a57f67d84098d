=========================
Sign-off of release 2.0
=========================

.. sectnum::
   :suffix: .

Runs
====

Release 2.0 is commit 65a6f82. It was checked out clean beside the working
copy, with ``build/`` a link to an empty cache folder, and built in two
steps:

1. ``make r14``, ``make r15``, ``make compact`` and ``make compact-checks``
   (378 s), which give the derivative's layout and the 1.5 layout that its
   frozen check reads,
2. ``make signoff`` for every configuration, with ``signoff run --release``
   of both derivative configurations beside it, each with ``-j 4`` and its own
   ``--out`` folder.

The derivative's final DEF rebuilt byte for byte (sha256 6c01fc57...), equal
to the working build, and so did the three committed views of
``views/compact``. The working build was laid out with ``THREADS=8`` and the
clean one with the default of 4, so the layout does not depend on the thread
count.

``make signoff`` ran from the clean checkout through the 1.0 release, the
ECO of release 1.1 and the grade (3,591 s). Its remaining steps were then run
as their own targets, two at a time, to finish within the session:
``make eco-r13-signoff`` and ``make r14-signoff`` in one lane (3,843 s),
``make r15-signoff`` and ``make compact-signoff`` in the other (4,629 s). The verdicts
are given in the following table.

===========================  ===================================================
Configuration                Verdict
===========================  ===================================================
``sgpm``                     SIGNOFF PASS (31)
``sgpm_eco``                 SIGNOFF OPEN as released, on its frozen and goals
                             rows
``sgpm_1100``                SIGNOFF PASS (32)
``sgpm_r13``                 SIGNOFF PASS (32)
``sgpm_r14``, ``_1000``      SIGNOFF PASS (32 each)
``sgpm_r15``, ``_1000``      SIGNOFF PASS (32 each)
``sgpm_compact_1100``        SIGNOFF PASS (32)
``sgpm_compact``             SIGNOFF PASS (32)
===========================  ===================================================

The final DEFs of 1.0 to 1.5 equal those of the release build of 1.5
(md5 100d551e, 6dbb22a7, e6ab75e7, 615b987c and ef7a7f67), and the lock
passes. Beside ``make signoff``, ``signoff run --release -j 4`` gave SIGNOFF
PASS (32, release true) for ``signoff/sgpm_compact.toml`` in 1,981 s and for
``signoff/sgpm_compact_1100.toml`` in 1,645 s. The first release run of the
1.1 GHz configuration was stopped by the kernel's out-of-memory killer after
615 s, with three sign-off runs on the machine at once, and was run again
with two. Both release runs gave the working build's figures: setup
+15.5 ps at 1.1 GHz and +106.5 ps at 1.0 GHz, hold +10.3 ps, power 83.45 and
78.59 mW, drop 1.43 / 1.15% and 1.31 / 1.05%.

Layout
======

The layout is release 1.4's flow on the derivative's floorplan, with the
drop stage ahead of placement. The stages read as follows (func, flow's own
reports, setup at SS and hold at FF).

=================================  ==================
Stage                              Setup / hold
=================================  ==================
Clock tree and repair              +22.7 / +12.0 ps
Global route, before repair        +15.9 / +1.3 ps
Global route, after repair         +14.2 / +12.0 ps
ECO on the extracted routes        +7.1 / +12.1 ps
Shift pass of the ECO stage        2 cells, hold in shift +12.1 ps
Sign-off at 1.1 GHz                +15.5 / +10.3 ps
=================================  ==================

Global routing ended with no gcell edge over its adjusted capacity and 1.9%
of the die above 100%, and detailed routing and both ECO passes ended with no
violation. The worst setup path at 0.909 ns is register to register
(+15.5 ps), and the worst hold paths at FF are the ``clk`` input ports
(``cmd_data``, ``org_data``, +11.8 ps) and the spare and scan flops
(+10.3 ps).

An earlier layout of the same arrangement, with release 1.4's band straps,
read +23.0 ps of setup and +10.7 ps of hold at sign-off (``--only
slack,electrical,clocks``). The two layouts differ in the band straps alone,
which take M6 tracks beside the outer RAMs, and the worst path moved from the
blend weight registers (``u_blend.u_weight.base_row1``) to a Hadamard output
into ``u_satd.group_q``. The
straps lowered the floorplan drop of the chosen arrangement by 1.06 mV, and
that of the other by 1.72 mV.

What failed and what went unchecked
===================================

The first island stage and the first detailed routing failed, as given in
the run record "Floorplan of release 2.0". The sign-off's DRC samples its
windows, as in earlier releases, and the SRAM paths rest on typical-only
views. No ATPG was run on the new chains. The floorplan drop method's margin
comes from one calibration (the 1.4 floorplan against its sign-off), and the
sign-off's drop is the judge at both grades.
