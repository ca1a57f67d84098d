=====================================
Floorplan of release 3.0
=====================================

.. sectnum::
   :suffix: .

Runs
====

The derivative was synthesized from the patched copy (``make deep-synth``,
1.0 ns, 8 lanes). The first synthesis gave 36,439 cells (12,315 registers,
12,076.4 um2 with the macros); the netlist of the frozen RTL, after the two
fixes of the run record "First full pass of release 3.0", gives 36,003 cells
(12,050.3 um2). The equivalence check of the first netlist against the
patched RTL (``make deep-equiv``) ended EQUIVALENT with the four macros as
boxes; the sign-off's equivalence check passes on the frozen netlist.

The floorplan is planned by ``deep/flow/floorplan_plan.py``. The
arrangements ran with ``make deep-trial DEEP_ARRANGEMENT=...`` through global
routing into ``build/deep/trial_*`` at ``THREADS`` 4, about 3.5 minutes each.
The first comparison ran on the first netlist, and both trials were run again
on the frozen netlist; the tables give the second runs, with the first ones
noted.

Outline
=======

The scan-inserted netlist of the frozen RTL holds 6,893.95 um2 of cells at
the floorplan (first netlist 6,920.0 um2) and the four macros 6,147.79 um2.
Both give the same outline at the 46% rule: core 201.312 x 142.56 um, die
205.632 x 146.880 um (30,203.2 um2), starting utilisation 45.44% (first
netlist 45.53%). The plan expected about 6,700 um2 of cells and a core of
about 198 x 141 um.

Arrangements
============

Both arrangements put RAM A flush with the west edge of the core (MY) and
RAM B flush with the east edge (R0), under the M7 bands, and the regfiles at
the north edge under the ``nbr_*`` pins. They differ in the RAMs' height:
``centred`` (RAM bottom at 30.24 um, 28.08 um of rows below and 30.48 um
above) and ``low`` (RAMs on the south edge, read pins toward the SATD
engine). The figures are given in the following table, from
``reports/place_summary.rpt``, ``arrangement_3_4_place_dp.rpt`` and
``arrangement_5_1_grt.rpt`` of each trial folder (func at SS).

=============================================  ====================  ====================
Figure                                         ``centred``           ``low``
=============================================  ====================  ====================
Setup WNS / TNS after placement                +9.2 ps / 0           +2.7 ps / 0
(first netlist)                                (-1.6 ps / -2.3 ps)   (+20.7 ps / 0)
Hold WNS after placement                       +17.1 ps              +17.2 ps
Setup at global route, before / after repair   +13.0 / +14.1 ps      +3.3 / +12.8 ps
Hold at global route, before / after repair    -5.6 / +12.0 ps       +5.4 / +12.0 ps
Edges over capacity                            0                     0
Tightest routing area                          103%                  83%
Routing use over band rows / other rows        5.7% / 27.8%          5.2% / 28.1%
RAM read nets (512), guide length              3,998 um              4,897 um
Buffer read nets (640), guide length           21,783 um             18,822 um
Hadamard nets (528), guide length              9,176 um              8,830 um
=============================================  ====================  ====================

On the first netlist, three placement seeds in a scratch copy of the flow
gave -1.6, +2.5 and -1.5 ps for ``centred`` and +20.7, -1.1 and -6.5 ps for
``low``, and +10.3 to +22.9 ps and +17.3 to +22.2 ps after global route, all
without overflow. Timing is therefore equal within the seed spread. The
``centred`` arrangement was taken: it keeps the command unit north-west and
the register block south-west beside its AHB pins, as the plan puts them. In
``low`` the register block has to share the north-west band rows, and its
wires to the AHB pins grow to about 123 um. With the channel registers fenced
beside their RAM, lowering the read pins does not shorten the RAM read nets.
The pictures are ``doc/floorplan_deep_centred.png`` and
``doc/floorplan_deep_low.png``.

Trial placement
===============

The trial placement runs at 1.0 ns at SS with the scan flops swapped in, the
clock gates, 5% OCV and 30 ps of setup uncertainty. The worst setup before
the clock tree is +9.2 ps on the frozen netlist, within the 5% (-50 ps)
allowed. On the first netlist it was -1.6 ps on
``u_cmd.desc_mem[0][128]`` to ``u_ref.g_ring[15].body[9]`` (31 stages,
135 um of wire), caused by the command unit's fence at the west edge. The
fence was kept: the path was +16.8 ps after the clock tree and +10.6 ps final.
The next path, ``u_satd.g_column[0].u_hadamard.out_data[118]`` to
``u_satd.group_q[35]`` (-0.7 ps, 25 stages, 44 um), is logic depth, which
needs no RTL change at 1.0 ns. Placement grows the netlist from 36,003 cells
to 38,475 placed cells (1.07) and the final layout holds 47,036 (1.31, with
the clock tree, hold buffers and the 41 islands), against the plan's about
48,000.

Changes found in the trials
===========================

* Left free, set A's read, hold and write data registers were placed 90 to
  130 um from RAM A. Each set's ``word``, ``held`` and ``write_data``
  registers are now fenced into its RAM's 20.5 um channel.
* With the command unit and register block fenced into the band rows and no
  density limit, their cells piled up at the band's inner edge and global
  routing overflowed by two tracks there. A 40% density cap over those rows
  during global placement removed the overflow. The cap applies to global
  placement only, since the detailed placer treats it as a blockage.
* The band rows are 3,606.8 of 22,030.9 um2 of rows, 16.37%
  (``reports/band_rows.rpt``).

RAM pins
========

The flow's pin strips now cover both RAMs as well as both regfiles (``global
route: pin strips on 4 macros``). The detailed route of ``trial_low`` and of
the first full pass ended with 0 violations, and ``make deep-pin-markers``
counts 0 router markers within 0.5 um of any of the 1,046 RAM pin shapes,
with the router's own count also 0.

Drop before placement
=====================

``make deep-floorplan-drop`` spreads release 2.1's workload cell power at
1.0 ns (14.760 mW, table ``deep/power_r21.tsv.gz`` from 2.1's sign-off) over
the new rows and gives the macros their Liberty figure plus the stated power
(32.715 mW, 16 mW of it stated). With 168 wide M6 straps over the RAMs under
the bands, the drop is 8.960 mV on VDD (1.28%) and 8.632 mV on VSS (1.23%)
against a target of 11.52 mV after the margin of 1.215, and 4.13 / 4.36 mV by
the 1.0 method. Its self-test fails on a missing table and on a table with
one instance at 10 W.

Not checked
===========

The frozen netlist's arrangements ran on one placement seed each. The drop
method spreads the cells evenly and keeps the margin calibrated on 1.4, so it
cannot show a hot spot of the placed layout.
