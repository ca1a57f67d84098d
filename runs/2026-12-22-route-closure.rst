============================
Route closure of the SGPM
============================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit 8db97a4, which added this record.

The first routed layout (run ``route-first``) left 369 router markers at the
regfile pins, 44 overflowing gcell edges, macro clock taps five levels above
the register leaves, 105 ports without a buffer and a hold miss of 3.5 ps at
the fast corner in sign-off. The flow now adds port buffers at detailed
placement, blockages for regfile pin access at global routing, a parasitic
extraction of the routed design and an ECO stage before the fill. The whole
flow runs with ``make place route final gds views`` in about four minutes.

The stages after detailed routing are given in the following table.

==============  ====================  ===============================================
Stage           Database              Work
==============  ====================  ===============================================
route_extract   ``5_2_route.spef``    one extraction, since the kit has one RC set
eco             ``5_3_eco.odb``       hold and setup repair, legalisation, new routes
finish          ``6_final.odb``       blockages removed, fill, supplies, netlist
==============  ====================  ===============================================

Regfile pin access
==================

Every marker of the first route lay on M4 at the regfile pin edge. The router
entered each pin with a VIA45 on the M5 track at x = 66.780 um, and the via's
M4 enclosure reached 7 nm past the inner end of the 24 nm pin::

    violation type: Metal Spacing
        srcs: net:_14377_ inst:u_nbr_store.u_rf_high.u_macro
        bbox = (66.6880, 146.0160) - (66.7570, 146.0400) on Layer M4

From there it stood 69 nm from the macro's M4 obstruction (72 nm wanted for
wide metal) and 17 nm from the ends of the regfile's own VDD and VSS straps
(40 nm corner spacing). An M4 blockage inside each regfile, from 8 nm into the
pins to the obstruction edge 100 nm in, leaves no room for an access via, so
every pin is entered on M4 from outside the macro. A detailed route of the
first run's global routes with the blockage (``rf-pin-strip``) cleared all 369
regfile markers. The blockages are made at global routing and taken out again
in the finish stage.

RAM joints
==========

That route still left four markers, one at each joint of two stacked RAMs. The
lowest pin of a RAM (``rd_out[0]``) lies 48 nm above its lower edge, so any
wire on it stands 48 nm from the obstruction of a RAM abutted below, where the
wide-metal rule wants 72 nm::

    violation type: Metal Spacing
        srcs: net:_13287_ inst:u_pbuf.g_set\[0\].u_group.g_macro\[2\].u_ram.u_macro
        bbox = (35.3740, 83.5200) - (35.4100, 83.5680) on Layer M4

An M5 blockage over these pins removed the via shorts but not the four
spacing markers. Lowering the lower RAMs by one M4 pitch
(``ram-joint-track-gap``) turned them into four markers between the two RAMs'
obstructions, 48 nm apart. The two rows of each group are therefore split by
15.12 um (seven macro grid steps), which also satisfies the floorplan check,
since a gap must be 0 or at least 14 um. The group grows from 93.6 to 108.72
um in height and now starts at y = 21.6 um, and the scan pins on the east edge
follow its lower mark. The route then closed with no marker.

Global route overflow
=====================

The overflowing edges lay in the gcell columns along the pin edges of the
inner RAMs (x = 57.0 and 196.1 um) and inside them, most of them near the
joint of the two rows. The picture ``congestion.png`` (``make route``) draws
each edge over the placement. The placement has almost no cells in the
channels, so the wires from the RAM pins cross the inner RAM to the core, and
over a RAM M6 is the only horizontal layer. Each edge was short by one track of
M6 in the adjusted capacity, with the real tracks free.

Trial global routes on the first run's tree gave the following counts.

=================================  ==============
M6 adjustment (others 0.25, M4 0)  Overflow edges
=================================  ==============
0.25 (first route)                 44
0.15                               9
0.15, with M5 and M7 at 0.15       7
0                                  0
=================================  ==============

M6 carries no pin access over the macros and its power straps are already
blockages, so it now keeps its full capacity (``grt-m6-full``). Every later
global route ended without overflow.

Clock taps and port buffers
===========================

The macro clock taps now hang three levels above the register leaves (depth 4
of 7). The macros are clocked 44 ps before the mean register arrival at the
slow corner, against 102 ps in the first route. ``buffer_ports`` buffers 343
inputs and 116 outputs, and ``test_mode``, which it leaves out because of its
case analysis, gets its buffer from ``insert_buffer``.

Port budget reference
=====================

The port budgets take as reference the register nearest the mean clock
arrival when the SDC is read. The final report read the SDC before the
extraction, and its reference register was clocked at 160 ps against a mean of
301 ps. That alone made the -44 ps of hold at the slow corner, on scan inputs,
which sign-off did not see. The final report, the views and the ECO now read
the SDC after the parasitics, and the clock tree and global route stages read
it again after the estimate.

ECO
===

The ECO reads the routed database and the SPEF for both corners, repairs setup
and hold to a hold margin of 5 ps with cell moves off, locks every unchanged
cell around the legalisation, removes the wires of the nets it touched and
routes again. With the default hold padding it added 1,581 buffers for 29
endpoints (``route-m6-eco-pad``). With the padding limited to the missed endpoints it added 10 for
the same endpoints, and 13 for 14 endpoints on the final floorplan, where 4
nets were rerouted beside the new ones.

Results
=======

The flow's extracted figures for the first and the final run are given in the
following table (func mode).

========================  =============  =============
Figure                    route-first    route-closure
========================  =============  =============
Setup WNS, slow (ps)      +46.0          +17.4
Setup WNS, fast (ps)      +248.1         +242.5
Hold WNS, slow (ps)       -44.0          +19.0
Hold WNS, fast (ps)       -23.9          +2.1
Overflow edges            44             0
Router markers            369            0
Cells                     47,010         47,194
Cell area (um2)           8,017.2        8,011.9
========================  =============  =============

The floorplan check passes on every rule, with 45.62% utilisation after the
scan swap. Equivalence of the final netlist (``6_final.v``, taps ignored) with
the RTL was proved by ``make equiv``.

Sign-off
========

The closing run on the final layout (``build/signoff/closure``, checks slack, electrical, clocks,
routing, drc, lvs, antenna, placement, macros and grid) printed::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 165 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  grid         7 of 7 items passed, 230 s
    FAIL  electrical   13 of 14 items passed, 287 s
            fail pending/port_buffers: nothing fails under the pending row sgpm:electrical:port_buffers: remove the row
    FAIL  slack        36 of 37 items passed, 288 s
            fail pending/hold/*/FF: nothing fails under the pending row sgpm:slack:hold/*/FF: remove the row
    PASS  macros       11 of 11 items passed, 537 s
    PASS  clocks       16 of 16 items passed, 623 s
    FAIL  routing      6 of 7 items passed, 758 s
            fail pending/*: nothing fails under the pending row sgpm:routing: remove the row
    PASS  drc          3 of 3 items passed, 1232 s

The three failures are the pending rows of the first route, under which
nothing fails any more. The worst slacks in sign-off are given in the
following table (ps).

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +31.6   +19.2
func   FF      +242.2  +3.5
shift  SS      +83.4   +19.2
shift  FF      +253.4  +3.5
=====  ======  ======  =====

Open points
===========

The pending rows ``sgpm:routing``, ``sgpm:slack:hold/*/FF`` and
``sgpm:electrical:port_buffers`` must be removed before sign-off can pass.
Setup slack at the slow corner fell from +52.8 ps on the abutted groups
(``route-eco-missed``) to +17.4 ps on the split ones in the flow. The
fast-corner hold slack is +2.1 ps in the flow and +3.5 ps in sign-off after
the ECO's routes, under the 5 ps that the ECO aimed for.

The final run also carries the power grid change of the static drop work
(denser M8 mesh, narrow M6 straps over the outer RAMs), which came into the
power grid stage between ``route-split-stack`` and ``route-closure``. The two
runs gave +17.3 and +17.4 ps of setup and +2.9 and +2.1 ps of fast hold in the
flow. The design document still gives the abutted group height of 93.6 um.
The drop and the other sign-off checks were not run on this layout.
