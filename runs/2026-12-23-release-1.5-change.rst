================================================
The metal-only change of release 1.5
================================================

.. sectnum::
   :suffix: .

Run
===

Release 1.5 makes STATUS bit 4 ERROR_ANY from spare cells and sets REVISION 3
by moving one tie connection, on the routed 1.4 database and in metal and
vias alone (SGPM Search Engine Specification, section "Release 1.5: a
metal-only change on the 1.4 base"). ``make r15`` runs every stage from
``eco/r15`` into ``build/r15``, with the layout tool on its default 4 threads,
and takes 50 s from the base check to the views. The figures below come from
the build of commit 126e45a (unchanged to 8b12300) and from the whole sign-offs of
``signoff/sgpm_r15.toml`` and ``signoff/sgpm_r15_1000.toml`` on that build
(``-j 4``), beside the release runs of 1.4.

Base
====

The base is ``build/r14/layout/6_final`` of the clean run of the 1.4 release
commit. ``make r15-base`` compares it with ``eco/r15/base.sha256``::

    def      7e58024fdf4cc4fa  release 7e58024fdf4cc4fa  same
    netlist  936ad5cfbad6cfdf  release 936ad5cfbad6cfdf  same
    gds      0c635d2e198ec97b  release 0c635d2e198ec97b  same
    base: PASS, build/r14/layout/6_final is the 1.4 layout as released

A GDS rebuilt from the same DEF differed from the released one only in the
dates of its library and cell records, so the GDS digest zeroes those. The
self-test changes byte 60,189,029 of a copy of the DEF and sees the check
stop.

Edits
=====

The STATUS decode of the base was found by Liberty simulation of the 1.4
final netlist, with ``data_word`` drawn near the STATUS word. Exactly one net,
``_14631_``, equals ``data_word == STATUS``, and none equals it together with
``data_read``. ``eco/r15/compare.py decode`` then proves it: the net reads no
state but the ten ``data_word`` flops and equals the decode for all 1024 of
their values. The read multiplexer drives bit 4 through ``_43359_``
(AO332x1) and the port buffer ``output3538``, and ``data_read`` is available
true at ``_43315_/Y``.

The edit stage applied the 26 pin edits of ``eco/r15/edit_list.txt``::

    edit: 26 pin edits, 7 new nets
    edit: dont_touch cleared on 20 cells and nets of the edit list
    edit: dont_touch set again on 13; 911 cells and nets carry it, as in the base
    edit: all 444 free island gates and ties carry dont_touch
    edit: 18 nets to route, 1 with one pin, 7 removed

The seven removed nets are the unloaded nets of the seven spare outputs used,
which the base gives every unconnected output. They carried ``dont_touch``,
which is why 20 were cleared and 13 set again.

Routes
======

The scratch session read the edited DEF and made 55,144 routed nets special,
with their 974,422 wire shapes as special wires. The landing check found at
least two free landings on each of the 86 pins of the 18 edited nets, so no
held net was released (``reports/pin_access.rpt``). Global routing of the 18
nets gave 213 um with the tightest gcell at 9%, and detailed routing ended
with 0 violations after two passes, in 184 um of wire and 201 vias, mostly on
M2 to M4. The splice wrote the 18 nets into the edited database, and a check
of the routes against the rules without routing found 0 violations and 0
wiring faults. The held-wiring check compares the final DEF with the base::

    COMPONENTS, PINS, SPECIALNETS, ROW, TRACKS, VIAS, BLOCKAGES   same
    nets held       56430
    nets changed    11: _00009_ _00010_ _00011_ _00012_ _00013_ _14621_ _14631_
                        net3538 u_regs.g_spare[0].u_spare.tie_lo
                        u_regs.g_spare[1].u_spare.tie_lo u_regs.revision[0]
    nets reconnected without a wire 1: _42614_
    nets added      7
    nets removed    7
    held: PASS, 18 nets routed again, every other net and section as in the base

Checks
======

The project's checks on the final layout gave the results in the following
table.

===============================  ============================================================
Check                            Result
===============================  ============================================================
Liberty simulation               14,958 points on 8,192 random vectors, 13,497 of them with 20
                                 inputs or fewer over all their values: 0 differ
Spare count                      41 islands, 533 cells, 7 used and 526 free as the edit list
Island map                       82 spare flops on their chains, 7 cells used as listed
Tie query                        REVISION 3, each ``ahb_hrdata[11:8]`` cone on its own tie
Reset values                     CONFIG 0x00000310, STATUS 0x00000000, on RTL and netlist
Floorplan and scan               pass, 16 chains (819 to 820 on ``clk``, 77 on ``hclk``)
Scan shift simulation            16 chains, 12,368 flops
SLVT share                       4.4%
Mask list                        17 base layers and M1 same; V1, M2 to V5 and M6 changed
===============================  ============================================================

Sign-off
========

Both whole sign-offs passed every check but the record, which had no row for
the new configurations yet: 31 passed, antenna and levels not applicable, in
1,430 s (1.1 GHz) and 1,507 s (1.0 GHz) at ``-j 4``. The frozen check found
ports, pins, pin order, outline, clock tree, base layers, M8 and M9 unchanged,
and measured 0 cells added, removed, resized and moved and 18 nets rerouted,
the stage's own count. The worst slack of each class changed as given in the
following table (``scripts/compare_runs.py``, the release runs of 1.4 against
these runs). Classes that do not change are left out.

=========================  ======================  ======================
Class                      1.1 GHz, 1.4 -> 1.5     1.0 GHz, 1.4 -> 1.5
=========================  ======================  ======================
Setup SS func, port input  +20.9 -> +19.8 ps       +111.9 -> +110.8 ps
Setup SS func, port output +108.8 -> +109.9 ps     +199.8 -> +200.9 ps
Setup SS func, scan        +140.4 -> +139.4 ps     +231.4 -> +230.4 ps
Setup SS func, reg to reg  +23.9 -> +23.9 ps       +114.9 -> +114.9 ps
Hold FF, port input        +10.9 -> +9.6 ps        +10.9 -> +9.6 ps
Hold FF, scan              +10.9 -> +10.1 ps       +10.9 -> +10.1 ps
Hold FF, reg to reg        +10.2 -> +10.2 ps       +10.2 -> +10.2 ps
Hold SS, scan              +16.9 -> +15.9 ps       +16.9 -> +15.9 ps
=========================  ======================  ======================

Every path inside the ``clk`` domain keeps its slack. The port and scan port
classes move by about 1 ps because the port budgets are counted from the
register nearest the mean ``clk`` arrival. The mean moved by 0.001 ps with the
coupling of the new wires, and the register taken changed from
``u_nbr_store.out_data[0][76]`` to ``u_satd.g_row[1].u_hadamard.out_data[107]``,
whose arrival differs by about 1 ps. Insertion delay (246.4 ps), skew (23.5
ps) and port register skew (12.2 ps) are unchanged. The new path through
``ahb_hrdata[4]`` has the slack given in the following table, at both grades
(``hclk`` is 2.0 ns in both).

============  ==================  ==================
Corner        Setup, 1.4 -> 1.5   Hold, 1.4 -> 1.5
============  ==================  ==================
SS            +580.9 -> +544.0    +170.4 -> +154.9
FF            +779.8 -> +758.8    +80.8 -> +75.0
============  ==================  ==================

Power on the workload at TT is 82.87 mW at 1.1 GHz and 78.06 mW at 1.0 GHz,
as in 1.4 to 0.001 mW, and the static drop is unchanged (1.65% / 1.36% and
1.51% / 1.26%). The faults were caught 5 of 5 at each grade.

Failed attempts
===============

* The first sign-off of the frozen goals counted one cell removed. The edit
  list had left the TIELO of REVISION bit 8 without a net, and the netlist
  that the check compares leaves out a cell with no connection. The ties now
  swap nets, so the TIELO keeps the unloaded net of the TIEHI, and the count
  is 0.
* The wire extraction then failed on that unloaded net, which has one pin and
  no wire. A net left with one pin is now kept out of the routed list.
* The flow's report, GDS and view rules, run with the final database marked
  old, never ran again after the database changed. ``eco/r15/r15.mk`` runs
  the same scripts from a stamp of the final database's content instead.
* The Liberty simulation on 8,192 random vectors passed a wrong edit that
  moved ``u_nand2_1/B`` to ``error[2]``'s QN, because a read of STATUS with
  only ``error[3]`` set is too rare among random values. Every point with 20
  inputs or fewer is now simulated over all their values, and the same wrong
  edit fails on ``ahb_hrdata[4]`` over 262,144 values of 18 inputs.
* The first landing self-test covered the landings of a neighbouring pin
  too, and counted two blocked pins where it expected one. It now asks only
  that the covered pin is among those found.

Not checked
===========

* The landing check uses the LEF's minimum spacing around the V1 via and its
  pads, and no end-of-line or wide-metal rule. The router and the sign-off's
  rule check found no violation.
* The sign-off's DRC runs on 99 of the die's 494 windows. The windows of its
  draw reach x = 48.3 to 69.0 um near the change, and a run of the DRC alone
  with ``--seed 3`` added x = 67.8 to 78.8 um, y = 0.3 to 10.4 um. Together
  they hold the edited cells and wires, except the strip above y = 10.4 um
  from x = 59 to 79 um, the top of the islands' row, which neither draw
  took. Both passed.
* 1,461 of the 14,958 compare points have more than 20 inputs and rest on
  the random vectors alone. A cone trace finds edited cells only in the cones
  of ``ahb_hrdata[4]`` (18 inputs) and ``ahb_hrdata[8]`` (12 inputs), both
  simulated over all their values.
* The kit has no antenna rules, so the antenna check has nothing to judge.
