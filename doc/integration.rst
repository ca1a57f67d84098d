========================
SGPM Integration Notes
========================

.. sectnum::
   :suffix: .

Block
=====

The SGPM engine is one hard block per encoder core, with the top module
``sgpm`` and no partition below it. It is built in ASAP7 on a die of
254.02 x 181.44 um (core 249.70 x 177.12 um), runs its streams on the core
clock ``clk`` at 1.0 GHz and its AHB-Lite register port on the fabric clock
``hclk`` at 500 MHz. The port behaviour is given in the SGPM Search Engine
Interface, and the floorplan and power grid in the SGPM Search Engine
Specification, sections 5 and 6.

Unless stated otherwise, every measured figure in these notes comes from the
whole sign-off of the release candidate, commit a6bf874, run from a clean
checkout (run record "Sign-off of the head and release 1.0"). The port timing
figures are read off the committed timing views of the same layout with
``scripts/view_ports.py`` at a port slew of 20 ps and a load of 4 fF.

Hand-off files
==============

``make views`` writes the views from the final layout into ``build/views``.
The LEF and both Liberty files are also committed under ``views/``, and the
sign-off holds each committed view equal to the one just built (Liberty
figures within 1%). ``make update-views`` copies them over after a layout
change. GDS, netlist and SPEF are build products and are never committed. The
files are given in the following table.

===================  =================  =======  ================================================
File                 Make target        Corner   Contents
===================  =================  =======  ================================================
``6_final.gds``      ``make gds``       none     layout merged with the standard cell layouts,
                                                 the macros as placeholders (``build/layout``)
``sgpm.lef``         ``make views``     none     abstract: size, pins with layer and shape,
                                                 obstructions, M9 supply pins (``views/``)
``sgpm.slow.lib``    ``make views``     SS       timing model, 0.63 V, 100 C (``views/``)
``sgpm.fast.lib``    ``make views``     FF       timing model, 0.77 V, 0 C (``views/``)
``sgpm.v``           ``make views``     none     scan-inserted netlist of the final layout
``sgpm.slow.spef``   ``make views``     SS       parasitics extracted from the routed block
``sgpm.fast.spef``   ``make views``     FF       parasitics extracted from the routed block
``sgpm.sdc``         ``make views``     none     constraints of the func mode as the layout read
                                                 them
===================  =================  =======  ================================================

Each Liberty file is written in a session that loads its corner alone, so the
fast view holds the fast clock to output. The views are written without the
port drivers of the block's constraints, so no driver is counted into the arcs.
The constraints of both modes are in ``constraints/`` (``sgpm_func.sdc`` and
``sgpm_shift.sdc`` with the shared ``sgpm_common.sdc``).

The views cannot express the following:

* the SRAM macros have typical-only timing views, derated by 10% at SS and FF,
  so every arc through a macro and every figure that rests on one is an
  estimate,
* the LEF has no antenna figures for the block's pins,
* the timing model holds the block in func mode only. Shift mode must be
  timed from the netlist, the SPEF and ``sgpm_shift.sdc``,
* the crossings between ``clk`` and ``hclk`` are inside the block and appear
  in no arc.

Releases
========

Release 1.1 is an ECO on the final layout of release 1.0. Its only change is
in the constraints. In 1.0 the bound and the hold false path at the
synchronisers named the seven first stages as cells, so they also covered the
scan input of each stage, which is driven from its own clock. Release 1.1
applies them only to the data pin of each first stage from the other clock,
so the scan links are timed for setup and hold in both modes like any other
path (run record "Scan links into the synchroniser first stages"). Every link
already held more than the 10 ps hold target, so no cell was added and the
layout is that of 1.0.

``make eco`` applies the patches in ``eco/`` to a copy of the constraints in
``build/eco/src`` and writes the views of release 1.1 into ``build/eco/views``.
The files of each release are given in the following table.

====================================  =================================  ==============================
File                                  Release 1.0                        Release 1.1
====================================  =================================  ==============================
GDS, final netlist, SPEF              ``build/layout``, ``build/views``  equal to 1.0, in ``build/eco``
``sgpm.lef``                          ``views/sgpm.lef``                 the same file
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/``                         the same files
Constraints                           ``constraints/``                   ``build/eco/src/constraints``
``sgpm.sdc``                          ``build/views/sgpm.sdc``           ``build/eco/views/sgpm.sdc``
====================================  =================================  ==============================

An integrator who holds the 1.0 package needs only the new constraints. The
synchroniser lines of ``sgpm.sdc`` change from ``-to`` the first-stage cells to
``-from`` the other clock ``-to`` their ``D`` pins, four lines in place of two.
Nothing else in the views changes, and no arc of the timing models moves. A
top that reads the block's netlist and SPEF for flat timing must take the
release 1.1 constraints, or the seven scan links stay untimed there too.

The 1.1 GHz grade
=================

The grade of release 1.2 is the same block closed with ``clk`` at 909 ps
(1.1 GHz), built by ``make grade`` into ``build/grade`` from the same netlist
with release 1.1's constraints and the grade's patch (``grade/``). Its figures
below come from its whole sign-off at commit 05d300c, and its port figures
from its committed views in ``views/1100``. What differs for the integrator is
the following:

* the abstract is the same. ``views/1100/sgpm.lef`` equals ``views/sgpm.lef``
  byte for byte: the same outline, pins, layers, shapes and obstructions, and
  the sign-off holds the pins, their order and the outline to the 1.0 final
  layout (frozen check),
* the clock and the constraints. ``clk`` is 909 ps, and every
  ``set_max_delay`` on crossings and on ``rst_n`` is 909 ps. ``rst_n`` keeps its
  bound and its hold false path in ``func`` only. In ``shift`` it is a tester
  input on the shift clock with 500 ps outside, like the scan ports, because
  ``test_mode`` takes it straight to the reset. The port budgets are
  unchanged in ns,
* the timing views are ``views/1100/sgpm.slow.lib`` and ``sgpm.fast.lib``.
  Their arcs move by a few tens of ps, because the cells on the critical cones
  were sized and moved to SLVT (6.1% of the cells against 2.9%),
* power is 82.9 mW on the workload at TT with ``clk`` at 909 ps, against
  77.4 mW, and the static drop inside the block 12.5 mV (1.79%) on VDD and
  9.46 mV (1.35%) on VSS. The chip's own drop budget to the block shrinks by
  the difference,
* the mean arrival of ``clk`` at the registers is 252.2 ps at SS, 189.3 ps at
  TT and 154.2 ps at FF (``hclk`` 57.0, 42.5 and 34.3 ps), so the top must
  balance its clock to these figures, not to those of 1.0.

The worst port figures of the grade's SS view are compared with the bounds
at 909 ps in the following table, as in section "Port timing". The FF view
meets them too, and its shortest clock to output is 199 ps on ``res_data``
against 154.2 ps and 91 ps on ``ahb_hrdata`` against 34.3 ps.

===========================  =========  ==============  ==========  =====
Group                        Budget     View, SS        Bound       Check
===========================  =========  ==============  ==========  =====
``cmd_*`` inputs             450 ps     setup 58 ps     207 ps      met
                                        hold 157 ps     252 ps      met
``nbr_*`` inputs             550 ps     setup 2 ps      107 ps      met
                                        hold 160 ps     252 ps      met
``org_*`` inputs             400 ps     setup 44 ps     257 ps      met
                                        hold 167 ps     252 ps      met
``res_ready``                500 ps     setup 86 ps     157 ps      met
                                        hold 162 ps     252 ps      met
``cmd_ready``                450 ps     488 ps          711 ps      met
``nbr_ready``                550 ps     464 ps          611 ps      met
``org_ready``                400 ps     497 ps          761 ps      met
``res_valid``, ``res_data``  500 ps     470 ps          661 ps      met
``ahb_*`` inputs             1,000 ps   setup 248 ps    943 ps      met
                                        hold -1 ps      57 ps       met
``ahb_*`` outputs            1,000 ps   484 ps          1,057 ps    met
===========================  =========  ==============  ==========  =====

The files of the grade are given in the following table.

====================================  ==========================================
File                                  Release 1.2, the 1.1 GHz grade
====================================  ==========================================
GDS, final netlist, SPEF              ``build/grade/layout``, ``build/grade/views``
``sgpm.lef``                          ``views/1100/sgpm.lef``, equal to 1.0's
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/1100/``
Constraints                           ``build/grade/src/constraints``
``sgpm.sdc``                          ``build/grade/views/sgpm.sdc``
====================================  ==========================================

Release 1.3
===========

Release 1.3 is a functional ECO on the final layout of release 1.0 under
release 1.1's constraints, built by ``make eco-r13`` into ``build/eco_r13``.
Its figures come from its whole sign-off at commit b02fcce with the fixes of
run record "The functional ECO of release 1.3". What differs for the
integrator is the following:

* result bits 63:61 carry ``ncand`` - 1 of the CU's header (0 to 7), where
  releases 1.0 to 1.2 return 0. A mode-decision stage that compares whole
  result words must take the new bits, or mask them for the older
  releases,
* CONFIG bits 11:8 hold REVISION, 1 in this release and 0 before, so CONFIG
  reads 0x00000110 at 16 lanes. Software tells the releases apart by it,
* the abstract is the same. ``views/r13/sgpm.lef`` equals ``views/sgpm.lef``
  byte for byte: outline, pins, layers, shapes and obstructions, and the
  frozen check holds the pins, their order, the outline and every start cell
  to the 1.0 final layout,
* the timing views are ``views/r13/sgpm.slow.lib`` and ``sgpm.fast.lib``. The
  arcs move by at most a few ps. The setup need of ``res_ready`` rises from
  155.9 to 161.4 ps in the SS view and from 83.5 to 88.8 ps in the FF view,
  because the count selection adds loads to its decodes, and the slowest
  clock to output of ``res_data`` goes from 436.6 to 437.6 ps at SS. Both
  stay within the 500 ps budgets,
* the scan chains are 24 flops longer in all, as given in the following
  table. Six chains change their inversion, so the test program must take
  the new lengths and polarities,
* power (77.42 mW on the workload at TT) and the static drop (1.50% on VDD,
  1.26% on VSS) are those of 1.0 within 0.1 mW and 0.01%.

==========  ========  =======  ================
Chain       Clock     Flops    Shifted data
==========  ========  =======  ================
0 to 2      ``clk``   815      inverted
3 to 8      ``clk``   814      true
9 to 14     ``clk``   814      true
15          ``hclk``  73       inverted
==========  ========  =======  ================

Chains 3 to 8 held 813 flops and inverted in 1.0. The files of release 1.3
are given in the following table.

====================================  ==============================================
File                                  Release 1.3
====================================  ==============================================
GDS, final netlist, SPEF              ``build/eco_r13/layout``, ``build/eco_r13/views``
``sgpm.lef``                          ``views/r13/sgpm.lef``, equal to 1.0's
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/r13/``
Constraints                           ``build/eco_r13/src/constraints``, as 1.1
``sgpm.sdc``                          ``build/eco_r13/views/sgpm.sdc``
Scan chains                           ``build/eco_r13/layout/reports/scan_chains.rpt``
====================================  ==============================================

The 1.1 GHz grade keeps the function of release 1.2, so its result bits
63:61 and its REVISION read 0.

Release 3.0
===========

Release 3.0 is a derivative with deep memories. It has the function of
release 2.1 with the prediction buffer in two 256-word RAMs in place of
eight 64-word ones, runs 8 lanes and reads CONFIG 0x00000608 (REVISION 6).
It is a new part: ``make deep`` lays it out afresh from the RTL into
``build/deep`` on its own outline, and one database is signed off at 1.0 GHz
with release 1.1's constraints (run record "Sign-off of release 3.0"). What
differs for the integrator is the following:

* the abstract ``views/deep/sgpm.lef`` is 205.632 x 146.880 um (30,203.2
  um2, core 201.312 x 142.56 um), in place of 2.1's 223.776 x 159.84 um,
* every port keeps its edge, its layer (M5 on the north and south edges, M4
  on the west and east) and its place in the order along the edge, and the
  positions follow the new edges, as given in the table below,
* LATENCY reads 17, where release 2.1 reads 16, because a word is now read
  in two cycles and LATENCY counts from the second. At 8 lanes ``res_valid``
  rises 21 cycles after the issue of a CU's last word when no earlier
  result waits (SGPM Search Engine Interface, section 3), and a
  CTU takes 13,658 cycles of the workload,
* the timing views are ``views/deep/sgpm.slow.lib`` (SS) and
  ``sgpm.fast.lib`` (FF), each written in a session of its own corner from
  the new layout. The ``clk`` insertion is 258.4 ps at SS and 153.9 ps at
  FF, and every register lies within 16.4 ps of that mean at SS.

The pin stretches are given in the following table, in um from the die's
south-west corner, read off the abstract.

==================================  =====  =====  ===================
Ports                               Edge   Pins   Stretch
==================================  =====  =====  ===================
``nbr_*``                           north  82     36.59 to 88.48
``org_*``                           north  162    89.05 to 169.12
``cmd_*``                           west   66     116.46 to 142.52
``ahb_*``, ``hclk``, ``hresetn``    south  88     36.44 to 69.76
``res_*``, ``clk``, ``rst_n``       south  68     72.44 to 133.21
``scan_*``, ``test_mode``           east   34     116.65 to 142.33
==================================  =====  =====  ===================

The four macros are placed as given in the following table. Each 256x256 RAM
(33.25 x 84.0 um) stands flush with a side of the core, under an M7 band,
with its pins facing the core's middle. The regfiles stand at the north edge
under the ``nbr_*`` pins.

===================================  ======================  ==============================  ===========
Instance                             Macro                   Lower left, um                  Orientation
===================================  ======================  ==============================  ===========
``u_pbuf.g_set[0].u_ram.u_macro``    ``fakeram7_256x256``    (2.160, 30.240)                 mirrored (MY)
``u_pbuf.g_set[1].u_ram.u_macro``    ``fakeram7_256x256``    (170.222, 30.240)               R0
``u_nbr_store.u_rf_high.u_macro``    ``fakeregfile_128x64``  (57.024, 111.120)               mirrored (MY)
``u_nbr_store.u_rf_low.u_macro``     ``fakeregfile_128x64``  (80.460, 111.120)               mirrored (MY)
===================================  ======================  ==============================  ===========

The M7 bands are one sixth of the width at each side, x = 0 to 34.272 um and
171.360 to 205.632 um, and belong to the core's CTU buses. The abstract's M7
obstruction covers only the span between them (34.272 to 171.360 um). The
block has none of its own M7 wires in the bands. Under them lie the two
RAMs and the rows above and below them, 16.37% of the row area, which hold
the command unit and the register block. The block's grid ends on M9 with
ten VDD and ten VSS straps, 1.6 um wide at a pitch of 21.6 um, which are its
supply pins. An integrator must not place anything over the block or route
on M1 to M6, M8 or M9 over it, must route M7 only inside the two bands, and
must feed the M9 straps from the top's grid.

The constraints, port budgets, clocks, modes, STATUS, ERROR and the 22-cycle
bound are those of release 2.1 at 1.0 GHz (``build/deep/src/constraints``,
release 1.1's). The scan chains are 16, 15 on ``clk`` and one on ``hclk``. The
files of release 3.0 are given in the following table.

====================================  ==============================================
File                                  Release 3.0
====================================  ==============================================
GDS, final netlist, SPEF              ``build/deep/layout``, ``build/deep/views``
``sgpm.lef``                          ``views/deep/sgpm.lef``
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/deep/``
Constraints                           ``build/deep/src/constraints``
Scan chains                           ``build/deep/layout/reports/scan_chains.rpt``
====================================  ==============================================

Release 2.1
===========

Release 2.1 is release 2.0 with less power. It drops into release 2.0's
place unchanged: ``make lowpower`` lays it out into ``build/lowpower`` on 2.0's
die, rows, pin places, M7 bands, macro places and grid, and one database is
signed off at 1.1 GHz and at 1.0 GHz. What differs for the integrator is the
following:

* CONFIG reads 0x00000510 (REVISION 5); nothing else at the ports changes,
* the cells draw 16.21 mW on the workload at 0.909 ns and 14.76 mW at
  1.0 ns, against 18.54 and 16.88 mW in 2.0 (the sign-off's
  ``cell_power_mw``; the macros' part is unchanged),
* ``views/lowpower/sgpm.lef`` equals ``views/compact/sgpm.lef`` byte for
  byte, and the sign-off freezes ports, pins, pin order and outline against
  2.0's final DEF,
* the timing views are ``views/lowpower/sgpm.slow.lib`` and
  ``sgpm.fast.lib``, written from the new layout; the ``clk`` insertion at SS
  is 251.5 ps (2.0: 271.3 ps), and port budgets are met as in 2.0.

The constraints, port budgets, clocks, modes, scan chains (16, 15 on ``clk``
and one on ``hclk``; every new gate opens with ``scan_en``), STATUS, ERROR
and the 22-cycle bound are those of release 2.0. The files of release 2.1 are
given in the following table.

====================================  ==============================================
File                                  Release 2.1
====================================  ==============================================
GDS, final netlist, SPEF              ``build/lowpower/layout``, ``build/lowpower/views``
``sgpm.lef``                          ``views/lowpower/sgpm.lef`` (equal to 2.0's)
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/lowpower/``
Constraints                           ``build/lowpower/src/constraints`` (1.1 GHz),
                                      ``build/lowpower/src/r11/constraints`` (1.0 GHz)
Scan chains                           ``build/lowpower/layout/reports/scan_chains.rpt``
====================================  ==============================================

Release 2.0
===========

Release 2.0 is the compact derivative of the block for the encoder core's
smaller slot. It has the function of release 1.5 and reads CONFIG 0x00000410
(REVISION 4). It is a new part: ``make compact`` lays it out afresh from the
RTL into ``build/compact``, and one database is signed off at 1.1 GHz and at
1.0 GHz. What differs for the integrator is the following:

* the abstract ``views/compact/sgpm.lef`` is 223.776 x 159.84 um (35,768 um2,
  core 219.456 x 155.52 um), in place of 254.016 x 181.44 um,
* every port keeps its edge, its layer (M5 on the north and south edges, M4
  on the west and east) and its place in the order along the edge, and the
  positions follow the new edges, as given in the table below,
* the M7 bands are one sixth of the new width, x = 0 to 37.296 um and
  186.480 to 223.776 um, and the abstract's M7 obstruction covers only the
  span between them (37.296 to 186.480 um),
* the timing views are ``views/compact/sgpm.slow.lib`` and ``sgpm.fast.lib``,
  written one corner a session from the new layout.

The pin stretches are given in the following table, in um from the die's
south-west corner.

==================================  =====  =====  ===================
Ports                               Edge   Pins   Stretch
==================================  =====  =====  ===================
``nbr_*``                           north  82     39.80 to 122.65
``org_*``                           north  162    123.37 to 184.28
``cmd_*``                           west   66     113.20 to 155.34
``ahb_*``, ``hclk``, ``hresetn``    south  88     39.52 to 76.09
``res_*``, ``clk``, ``rst_n``       south  68     78.83 to 144.97
``scan_*``, ``test_mode``           east   34     113.53 to 155.05
==================================  =====  =====  ===================

The ``nbr_*`` pins stand over the two regfiles at the north end of the
central column, so their stretch now reaches east of the die's middle, with
the ``org_*`` pins east of them. The command and scan pins enter above the
prediction groups, which fill the lower 110.88 um of the core. The supply
pins stay on M9. The constraints, port budgets, clocks, modes, scan chains
(16, 15 on ``clk`` and one on ``hclk``), STATUS, ERROR and the 22-cycle bound
are those of release 1.5.

The files of release 2.0 are given in the following table.

====================================  ==============================================
File                                  Release 2.0
====================================  ==============================================
GDS, final netlist, SPEF              ``build/compact/layout``, ``build/compact/views``
``sgpm.lef``                          ``views/compact/sgpm.lef``
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/compact/``
Constraints                           ``build/compact/src/constraints`` (1.1 GHz),
                                      ``build/compact/src/r11/constraints`` (1.0 GHz)
Scan chains                           ``build/compact/layout/reports/scan_chains.rpt``
====================================  ==============================================

Release 1.5
===========

Release 1.5 is a metal-only change of the 1.4 layout, made by ``make r15``
into ``build/r15``. No cell is added, removed, resized or moved, and the fill
stays, so a wafer of 1.4 base layers takes it with new metal and via masks.
The same database is signed off at 1.1 GHz and at 1.0 GHz, as for 1.4. What
differs for the integrator is the following:

* STATUS bit 4 is ERROR_ANY, 1 while any ERROR bit is 1, formed at the read
  from the ERROR register, so a poll of STATUS shows a pending error,
* CONFIG reads 0x00000310 at 16 lanes (REVISION 3): bits 8 and 9 are on their
  TIEHI, and the ties of bit 8 have swapped nets,
* nothing in the ``clk`` domain changes. The scan chains, their lengths and
  polarities, and the clock trees are those of 1.4,
* the abstract is the same. ``views/r15/sgpm.lef`` equals ``views/sgpm.lef``
  byte for byte, and the timing views are ``views/r15/sgpm.slow.lib`` and
  ``sgpm.fast.lib``.

Seven spare cells of the two register-block islands are used and 526 of 533
stay free. The islands and the cells used are given in the following tables,
generated from the final layout by ``make update-r15-island-map``.

.. include:: islands_r15.rst

The masks that the change remakes are given in the following table, from the
comparison of the 1.4 and 1.5 GDS layer by layer (``make r15-masks``). A layer
reads same when its shapes are equal when flattened.

==================================================  ===========  =======
Layers                                              Class        1.5
==================================================  ===========  =======
well, fin, Gate, GCut, Active, Nselect, Pselect     base         same
LIG, LISD, V0, SDT, SLVT, LVT, BOUNDARY             base         same
M1                                                  metal        same
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6              metal, via   changed
V6, M7, V7, M8, V8, M9                              metal, via   same
==================================================  ===========  =======

The next metal-only change on this base is made with the same stage. Its
edit list takes further free cells, preferably in the island nearest the
logic that changes (the map above gives places and free cells), and names
nets by a pin of the base (``=INSTANCE/PIN``) or as new nets (``+NAME``). The
stage checks the base against the digests of the 1.4 release run before it
starts, so it must start from the 1.4 layout and not from 1.5, and the 1.5
edits must be repeated in the new edit list. A spare flop keeps its place on
its chain, so using one changes only its D and Q nets. A pin that the held
wiring blocks is named by the landing check, and the nets it names go into
``eco/r15/released.txt`` of the new change and into its ``nets_rerouted``
goal.

The files of release 1.5 are given in the following table.

====================================  ==============================================
File                                  Release 1.5
====================================  ==============================================
GDS, final netlist, SPEF              ``build/r15/layout``, ``build/r15/views``
``sgpm.lef``                          ``views/r15/sgpm.lef``, equal to 1.0's
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/r15/``
Constraints                           as release 1.4
Scan chains                           ``build/r14/layout/reports/scan_chains.rpt``
Island map                            ``build/r15/checks/own/island_map.rpt``
Mask list                             ``build/r15/layout/reports/mask_list.rpt``
====================================  ==============================================

Release 1.4
===========

Release 1.4 is a new base of the block with release 1.3's function, laid out
afresh from synthesis at 0.909 ns by ``make r14`` into ``build/r14``. One
database serves both grades, signed off at 1.1 GHz with the grade's
constraints and at 1.0 GHz with release 1.1's. What differs for the
integrator is the following:

* result bits 63:61 carry ``ncand`` - 1, as in release 1.3,
* CONFIG reads 0x00000210 at 16 lanes (REVISION 2). Each REVISION bit comes
  from a tie cell of ``u_regs.u_rev_id``, and a metal-only change of a later
  revision moves the bit's net to the other tie of its pair,
* 41 islands of spare cells lie over the core, each a TIELO, two SDFHx1 on a
  scan chain and ten gates with every input on the TIELO,
* the abstract is the same. ``views/r14/sgpm.lef`` equals ``views/sgpm.lef``
  byte for byte, and the frozen check holds the ports, pins, their order and
  the outline to the 1.0 final layout,
* the timing views are ``views/r14/sgpm.slow.lib`` and ``sgpm.fast.lib``,
  written once from the grade's constraints. They serve the 1.0 GHz grade as
  well, where every budget has more room,
* the scan chains are 820 and 819 flops long, with the polarities given in
  the following table. The test program must take the new lengths and
  polarities.

==========  ========  =======  ================
Chain       Clock     Flops    Shifted data
==========  ========  =======  ================
0 to 5      ``clk``   820      true
6 to 14     ``clk``   819      inverted
15          ``hclk``  77       inverted
==========  ========  =======  ================

The REVISION ties are given in the following table. Each pair abuts in the
lowest row beside the register block, and the loaded tie holds the bit's net
``u_regs.revision[b]``.

=====  ==========  =================  =========  ======================
Bit    CONFIG bit  Loaded tie         Spare tie  Lower left of the pair
=====  ==========  =================  =========  ======================
0      8           ``g_bit[0].u_lo``  ``u_hi``   (71.60, 2.16) um
1      9           ``g_bit[1].u_hi``  ``u_lo``   (72.52, 2.16) um
2      10          ``g_bit[2].u_lo``  ``u_hi``   (73.28, 2.16) um
3      11          ``g_bit[3].u_lo``  ``u_hi``   (73.60, 2.16) um
=====  ==========  =================  =========  ======================

A spare cell is used by moving its input nets off the island's TIELO net and
its output onto the net it is to drive. A spare flop keeps its place on its
chain, so only its D and Q nets change. The islands are given in the
following table, generated from the final layout by ``make
update-r14-island-map``. The place is the centre of the island's cells, and
each flop is given by its chain and its position counted from ``scan_in``.
No standard cell lies more than 26.0 um from an island centre.

.. include:: islands_r14.rst

The files of release 1.4 are given in the following table.

====================================  ==============================================
File                                  Release 1.4
====================================  ==============================================
GDS, final netlist, SPEF              ``build/r14/layout``, ``build/r14/views``
``sgpm.lef``                          ``views/r14/sgpm.lef``, equal to 1.0's
``sgpm.slow.lib``, ``sgpm.fast.lib``  ``views/r14/``
Constraints at 1.1 GHz                ``build/r14/src/constraints``, as the grade
Constraints at 1.0 GHz                ``build/r14/src/r11/constraints``, as 1.1
``sgpm.sdc``                          ``build/r14/views/sgpm.sdc``
Scan chains                           ``build/r14/layout/reports/scan_chains.rpt``
Island map                            ``build/r14/checks/own/island_map.rpt``
====================================  ==============================================

Clocks
======

Both clock trees start at their pins on the south edge. The insertion delay of
each clock and the skew at the port registers are given in the following
table. The mean arrival at the registers is what the port budgets are counted
from. The clock tree paths are the Liberty views' figures in ps at a 20 ps
slew. No view is written at TT.

=======================================  ==========  ==========  ==========
Figure                                   SS          TT          FF
=======================================  ==========  ==========  ==========
``clk`` mean arrival at the registers    231.3 ps    172.6 ps    139.8 ps
``clk`` port skew (485 port registers)   8.5 ps      8.2 ps      8.1 ps
``clk`` clock tree path, min / max       164 / 255   no view     104 / 164
``hclk`` mean arrival at the registers   58.9 ps     43.7 ps     35.2 ps
``hclk`` port skew (67 port registers)   1.4 ps      1.5 ps      1.6 ps
``hclk`` clock tree path, min / max      49 / 57     no view     31 / 36
=======================================  ==========  ==========  ==========

The skew over all registers of ``clk`` is 30.1 ps at SS, and the largest
clock slew 31.1 ps at TT. The two clocks are asynchronous inside the block. If
the chip derives ``hclk`` from the core clock, the block still treats them as
asynchronous, and the AHB ports are timed to ``hclk`` at the block boundary.

Port timing
===========

The budgets outside the block are counted from the mean clock arrival at the
registers (SGPM Search Engine Specification, section 5). An input with budget
``D`` at the port must therefore meet ``setup <= T - L - D`` and
``hold <= L`` in the view, where ``T`` is the period and ``L`` the mean
arrival. An output must meet ``clock to output <= T + L - D``. The worst
figures of each group at SS are compared with these bounds in the following
table. The FF view meets them too, against its shorter arrival of 139.8 ps
for ``clk`` and 35.2 ps for ``hclk``.

===========================  =========  ==============  ==========  =====
Group                        Budget     View, SS        Bound       Check
===========================  =========  ==============  ==========  =====
``cmd_*`` inputs             450 ps     setup 89 ps     319 ps      met
                                        hold 155 ps     231 ps      met
``nbr_*`` inputs             550 ps     setup 73 ps     219 ps      met
                                        hold 143 ps     231 ps      met
``org_*`` inputs             400 ps     setup 35 ps     369 ps      met
                                        hold 162 ps     231 ps      met
``res_ready``                500 ps     setup 157 ps    269 ps      met
                                        hold 147 ps     231 ps      met
``cmd_ready``                450 ps     542 ps          781 ps      met
``nbr_ready``                550 ps     494 ps          681 ps      met
``org_ready``                400 ps     567 ps          831 ps      met
``res_valid``, ``res_data``  500 ps     536 ps          731 ps      met
``ahb_*`` inputs             1,000 ps   setup 220 ps    941 ps      met
                                        hold 4 ps       59 ps       met
``ahb_*`` outputs            1,000 ps   522 ps          1,059 ps    met
===========================  =========  ==============  ==========  =====

The figure given for an output is its longest clock to output. An output
must also hold its value until the external register has taken it, so its
shortest clock to output must be at least ``L``. The shortest at FF are
195 ps on ``res_data`` against 139.8 ps and 94 ps on ``ahb_hrdata`` against
35.2 ps.

``rst_n`` has only a setup arc against ``clk`` in the view, because it enters
a synchroniser and is bounded by a maximum delay of 1.0 ns. ``hresetn`` is a
synchronous ``hclk`` input with the 1.0 ns budget of the AHB port.

Resets
======

``rst_n`` is the reset of the encoder core. It is asynchronous and is
synchronised inside the block, and it must stay low for at least two ``clk``
cycles so that the synchroniser is certain to see it. The same reset must
restart the command, neighbour and original sources of the encoder core, and
each of them must start again at the first beat of a CU. The neighbour and
original beats carry no framing, so a source that continues in the middle of a
CU after the reset pairs every later CU with the wrong samples. The results of
the CUs dropped by the reset are never returned.

``hresetn`` follows the AHB-Lite rule. It may be asserted at any time and must
be released just after a rising edge of ``hclk``, within the 1.0 ns input budget.
A fabric reset clears ENABLE, and the engine takes no new CU until software
sets ENABLE again. A reset of one domain alone leaves the other domain running.
``test_mode`` must be held at 0 in operation. At 1 it takes the core reset
straight from ``rst_n``, without the synchroniser.

For full throughput at 16 lanes the original source must supply one beat per
cycle while a CU is being blended. Neighbour beats may be sent up to 131 beats
ahead of their commands (SGPM Search Engine Interface, section 9).

Pins and routing
================

The pins are grouped by interface so that each stream faces its partner in the
encoder core. All signal pins are 0.4 um long, on M5 on the north and south
edges and on M4 on the west and east edges. Their places are given in the
following table, with the span along the edge measured from the die's
south-west corner (x on the north and south edges, y on the west and east
edges).

=================================  =====  ======  ==============================
Pins                               Edge   Layer   Span
=================================  =====  ======  ==============================
``nbr_valid``, ``nbr_ready``,      north  M5      x 44.8 to 125.5 um
``nbr_data[79:0]``
``org_valid``, ``org_ready``,      north  M5      x 128.3 to 209.4 um
``org_data[159:0]``
``cmd_valid``, ``cmd_ready``,      west   M4      y 132.7 to 176.9 um
``cmd_data[63:0]``
``ahb_*``, ``hclk``, ``hresetn``   south  M5      x 44.5 to 86.6 um
``res_valid``, ``res_ready``,      south  M5      x 89.5 to 164.5 um
``res_data[63:0]``, ``clk``,
``rst_n``
``scan_*``, ``test_mode``          east   M4      y 4.4 to 19.3 um
=================================  =====  ======  ==============================

The block routes its signals on M2 to M7, and M8 and M9 carry its power only.
Two bands running north to south at the west and east edges, each one sixth of
the die width (42.34 um), hold no shape of the block on M7. They leave one
third of the M7 tracks over the block to the encoder core's CTU buses. The
abstract view blocks M7 only between the two bands (x = 42.34 to 211.68 um),
so the core's router sees the bands as free. M8 and M9 are blocked over the
whole die, apart from the supply pins.

Power
=====

The block's supply pins are its twelve VDD and twelve VSS straps on M9, each
1.6 um wide, running north to south over the full die height at a pitch of
21.6 um for each net (VDD from x = 6.56 um, VSS from x = 3.36 um). The chip grid
connects to them from above. Inside the block, M8 straps of 1.2 um at a pitch of
10.8 um run east to west under them and feed M7 (0.544 um at 10.8 um, outside
the bands), M6, M5 and the M1 and M2 rails. The macros are joined on M4 and M5
by their own grids, and the outer RAM columns under the M7 bands by wider M6
straps fed sideways across the bands.

The static drop inside the block is held within 2% of the supply per rail,
which is 14 mV at 0.70 V (TT, the corner of the sign-off's drop check). The
sign-off read 10.5 mV (1.50%) on VDD and 8.79 mV (1.26%) on VSS, with the
workload's power of 77.4 mW. The worst VDD point lies at the west end of a rail
stretch in the top row beside the west regfile, and the worst VSS point at the
VSS pin of a RAM under the east band (run record "Margins by path class"). The
power counts 61.7 mW in the ten macros, which is 33.7 mW from their Liberty
power at the workload's activity and the stated 3 mW for each 64x256 RAM and
2 mW for each 128x64 regfile (28 mW) on top, and 15.7 mW in the cells. The
flow's own drop run at the floorplan, with the stated macro power alone,
reads 0.76% on VDD and 0.81% on VSS against 12.6 mV (2% of 0.63 V at SS).

This is the share of this level only, with every M9 pin shape taken as an
ideal source. The drop of the chip grid and its bumps up to the M9 straps adds
to it, so the chip budget must keep its own drop to the block within what is
left of the chip's limit.

Scan
====

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``
on the east edge. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``hclk``. Every scan flop has only an inverted output, so a chain of odd length
inverts the shifted data. The chains of the final layout, as traced by the
scan shift check, are given in the following table.

==========  ========  =======  ================
Chain       Clock     Flops    Shifted data
==========  ========  =======  ================
0 to 8      ``clk``   813      inverted
9 to 14     ``clk``   812      true
15          ``hclk``  73       inverted
==========  ========  =======  ================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` also drives the test enable of all 76 clock gates, and
``test_mode`` takes the core reset straight from ``rst_n`` so that the tester
controls it in capture. The scan ports have a budget of 500 ps in both modes.
In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Estimates
=========

The kit's SRAM macros are abstract models without layout, with typical-only
timing views and a stated power. Every figure that passes through a macro is
therefore an estimate: the setup and hold of the paths from and to the macros
(the worst macro write holds +10.3 ps at FF), the macro part of the power
(61.7 mW) and with it the static drop, and the GDS, which holds the macros as
placeholders for the chip team's own macro layouts.
