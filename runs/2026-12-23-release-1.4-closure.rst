==========================
Closure of release 1.4
==========================

.. sectnum::
   :suffix: .

Run
===

Release 1.4 was laid out by ``make r14``: synthesis of the patched RTL at
0.909 ns with the grade's constraints and ``tools/synth_keep_r14.tcl``, then
the 1.0 flow from its patched copy in ``build/r14/src``, with the island
stage after global placement. Synthesis gave 39,342 cells, 12,368 of them
registers, and met the 909 ps clock by 1 ps on its own estimate. The floorplan
took the frozen outline (254.016 x 181.44 um), which the new cell area would
also have given (46.05% at the plan, 45.98% after the scan swap).

The flow took under two minutes on 4 threads, so each idea below was judged on
a whole layout and its slack check.

Spare cells through the flow
============================

The first global placement removed the 156 INV and BUF of the 39 islands of
the first netlist and gave every island TIELO a slower threshold. They had
gone before the scan stitch stage ran, because the repair inside timing-driven
placement removes buffers that drive nothing::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 212.518 um^2 (+2.89%)
    3_1_scan_swap.def: 195 lines of u_spare.u_inv
    3_2_place_gp.def:    0 lines of u_spare.u_inv

The copy of ``global_place.tcl`` therefore marks the spare gates, their tie
nets and the REVISION ties ``dont_touch`` before placement. The flops are left
free, because the stitch connects their scan pins and the clock tree their
clock pins. With the gates kept, the stitch stage's sweep stopped on them
before its exemption by name (review item F1)::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance g_spare\[0\].u_spare.u_buf_0

With the exemption the stitch passes, and all 533 island cells reach the final
layout. The floorplan and scan check without its exemption fails on
``164 buffers drive nothing, such as g_spare[0].u_spare.u_buf_0``. Neither
change alters an earlier release: the 1.0, grade and release 1.3 final DEFs
rebuilt byte for byte (100d551e, 6dbb22a7, e6ab75e7).

Island places
=============

With the grid points on macros dropped, 29 grid islands, 2 channel islands
and 4 gap islands left the columns above the outer macros bare. The island
map measured the farthest cell (``rebuffer4744`` at (250.8, 131.8) um) at
34.3 um from an island. A grid point on a macro now moves to the macro's
nearest edge in the core, and is dropped where another place is then within
half a pitch. Two points move above the outer macro columns and four fall
beside the gap islands, so 37 islands sit at the top and 41 in all, and the
farthest cell is 26.0 um from an island::

    islands: 31 grid places (7 x 5 at 35.67 x 35.42 um, 2 moved off a macro, 4 dropped), 2 channels, 4 gaps
    islands: 41 islands placed, largest shift from the place 4.10 um

Timing
======

The stages of the three layouts are given in the following table, in ps,
from the flow's own reports. The first kept the flow's hold target of 10 ps,
the second repairs to 12 ps, and the third adds the shift pass of the ECO
stage.

=================================  ===============  ===============  ===============
Stage, setup / hold                39 islands,      41 islands,      41 islands,
                                   10 ps target     12 ps target     shift pass
=================================  ===============  ===============  ===============
Clock tree and repair, SS / FF     +19.8 / +10.0    +20.0 / +12.0    +20.0 / +12.0
Global routing, before repair      +14.6 / -4.5     +11.9 / -6.6     +11.9 / -6.6
Global routing, after repair       +14.6 / +10.0    +11.9 / +12.0    +11.9 / +12.0
Extracted routes, SS / FF          +20.6 / +10.1    +17.2 / +12.0    +17.2 / +12.1
Sign-off slack, SS setup / FF      +25.6 / +8.5     +20.9 / -19.3    +20.9 / +10.2
=================================  ===============  ===============  ===============

Global routing left 3 gcell edges over the adjusted capacity, all with free
tracks, and 0.5% of the die above 100%, so detailed routing was started at
once. It ended with no violation.

The first layout met setup at both grades but held only +8.5 ps at FF by the
sign-off's extraction, against the flow's 10 ps target, as 1.0 (+9.0 ps) and
the grade (+8.8 ps) did. A trial with the target at 12 ps read +10.6 ps, with
setup at SS moving from +25.6 to +26.5 ps, so the copy of the settings repairs
to 12 ps.

At 12 ps the grade's shift mode failed one hold check::

    fail hold/shift/FF: -0.019331 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 26176 endpoints miss

In shift ``rst_n`` is timed as a tester input at the registers' mean clock
arrival (139.2 ps at FF), and the core reset synchroniser sits on a late leaf
(162.9 ps), while the flow's repair reads the func constraints, which take
``rst_n`` off hold. The first layout met it by placement alone, as the grade
did (+37.0 ps). The fix is a second pass of the ECO stage on its own result,
with the routes extracted again and the shift constraints. It padded the one
path with 4 cells and left the rest alone::

    eco: before fast setup WNS   819.0 ps, TNS      0.0 ps, hold WNS   -18.6 ps, TNS    -18.6 ps
    eco: after  fast setup WNS   819.0 ps, TNS      0.0 ps, hold WNS    12.1 ps, TNS      0.0 ps
    eco: 4 cells changed, 4 moved or new, wires of 0 nets removed

The worst setup paths at 0.909 ns are the ``res_ready`` input into
``u_select.out_valid`` (+20.9 ps) and the reference descriptor into the
projection accumulators (+23.9 ps), the same families as the grade. At 1.0 ns
the same ``res_ready`` path is the worst (+111.9 ps). ``rst_n`` in shift,
which release 1.1's constraints bound and review item F5 estimated at about
120 ps, has +192.7 ps (into ``nbr_ready``).

REVISION ties
=============

Review item F2 expected synthesis to fold the tie constants into the read
multiplexer unless the four nets are kept. The RTL was synthesized three ways
and ``r14/spare_check.py ties`` run on each netlist:

=====================================  ======================================
Synthesis                              Tie query
=====================================  ======================================
Cells and nets kept (the release)      PASS, each bit read by its own AO32
Cells kept, nets not                   PASS, the nets renamed, still read
No REVISION line at all                PASS, the ties still read
=====================================  ======================================

So the folding was not seen with this synthesis version, and the query could
not be shown failing on a synthesized netlist. It fails on its hand-written
case (bit 8 on a constant, bit 11 on bit 10's tie) and on a copy of the final
netlist with the AO32 pins moved onto a constant. The net lines stay in the
keep file. The island cells are another matter: synthesized without them, only
the 41 island ties remain and no spare flop, which the sign-off's fault
``spare_cells_unkept`` plants.

Not checked
===========

No metal-only change was made on this base, so the use of a spare cell, and
the moving of a REVISION net to its other tie, are not exercised beyond the
netlist queries. No ATPG was run on the new chains. The SRAM paths rest on
typical-only views, and the DRC deck samples its windows, as in earlier
releases.
