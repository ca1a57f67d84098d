=====================================
Sign-off of the head and release 1.0
=====================================

.. sectnum::
   :suffix: .

Run
===

Commit a6bf874 was the head of the repository with every source, setting and
committed view of release 1.0. It was cloned into a clean folder with an empty
``build/`` and run in one sequence::

    make signoff
    signoff run signoff/sgpm.toml --release --out build/signoff/release

``make signoff`` rebuilt synthesis, every layout stage, the GDS and the views,
ran the project's checks on the final layout and then the whole sign-off
command, which compared its figures with ``runs/signoff.csv`` (no
``--record``). The release run judged the same build with the release bars,
under which nothing may be open. The final DEF and the views of the clean
build were byte-identical to those of the working tree at commit b0c6427.

Timings
=======

The timings of the sequence are given in the following table.

======================================  =============  ==========
Step                                    Ended (UTC)    Time
======================================  =============  ==========
Start                                   15:31:54
``make signoff``, layout and checks     15:50:14       1,100 s
Release run                             16:04:45       871 s
======================================  =============  ==========

Result
======

The whole sign-off ended as follows::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        14 of 14 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  gatesim      20 of 20 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 204 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  ir           2 of 2 items passed, 908 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 35 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm: 31 passed; not applicable: frozen, antenna, levels

The release run ended as follows::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        14 of 14 items passed, 58 s
    PASS  gatesim      20 of 20 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 234 s
    PASS  slack        36 of 36 items passed, 353 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 39 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sgpm: 31 passed; not applicable: frozen, antenna, levels

The release run found nothing that the ordinary run did not. Every item of
both reports gave the same status and the same figures, and both list the
same three checks as not applicable (no frozen start, no antenna rules in the
kit and no hardened block below the level).

The project's own checks passed on the same final layout: the floorplan and
scan targets (utilisation 45.62% at the floorplan, both M7 bands free, no pin
off its edge, 16 chains, 76 clock gates on ``scan_en``), the shift through
all 16 chains (nine of 813 flops and the ``hclk`` chain of 73 invert, six of
812 do not), the four-state reset check of the RTL and the final netlist, and
an SLVT share of 2.9%.

Figures
=======

The main figures of this run and of the reference record (the whole sign-off
of commit 4b3921b) are compared in the following table. Every figure lies
within the 2% that the record check allows.

=====================================  ===================  ===================
Figure                                 Reference, 4b3921b   This run, a6bf874
=====================================  ===================  ===================
Setup slack, func / shift, SS          +31.6 / +83.4 ps     +33.4 / +81.7 ps
Hold slack, FF / SS                    +3.5 / +19.2 ps      +9.0 / +22.7 ps
Clock latency / skew, clk, SS          231 / 31 ps          231 / 30 ps
Port skew, clk, SS                     8.8 ps               8.5 ps
Placed cells / cell area               48,143 / 8,053 um2   49,666 / 8,176 um2
Power, workload at TT                  77.4 mW              77.4 mW
Static drop, VDD / VSS                 1.50% / 1.26%        1.50% / 1.26%
Wire length                            425,500 um           426,469 um
Cycles per CTU / LATENCY               8,642 / 16           8,642 / 16
Line / branch coverage                 99.3% / 97.8%        99.3% / 97.8%
Mutants caught, all / control          28 of 30 / 20 of 20  28 of 30 / 20 of 20
Router markers / DRC markers           0 / 0                0 / 0
=====================================  ===================  ===================

What stays open
===============

Two mutants survive, for the reasons given in the SGPM Search Engine
Verification, section 7. Every figure through the SRAM macros is an estimate,
because their timing views are typical only and their power is stated. The
DRC deck of the sign-off command samples 99 of the die's 494 windows in each
run. Three further draws on the same layout, ``signoff run signoff/sgpm.toml
--only drc --seed N`` with N = 2, 3 and 4, each passed on its own 99 windows
with no marker outside the rules that stock blocks also break. How far the
four draws overlap was not measured, so the share of the die that was checked
is not known.
