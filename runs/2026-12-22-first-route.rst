================================
First routed layout of the SGPM
================================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit 0f861dd, which added this record.

The clock tree, global and detailed routing, fill and stream-out stages were
added after detailed placement and run from a clean floorplan with
``make final gds views``. Every stage ran in about 20 seconds on 8 threads.
The whole flow from the netlist to the GDS takes about four minutes.

Clock tree
==========

With both test pins free in the repair constraints, setup repair started at
-725 ps on 12,612 endpoints. The worst path ran from ``test_mode`` through
the reset multiplexer into every register, and hold repair added 8,352
buffers on the same reset pins. ``test_mode`` is held in each sign-off mode,
so the repair constraints now hold it at 0 and take ``scan_en`` out as a
false path. The scan inputs are still timed. The worst setup slack after the
tree then rose to +21 ps.

The macro clock pins were first hung straight on a branch two levels above
the leaves. Each fakeram clock pin loads 25 fF, and the regfile branch grew
by 140 ps (fast corner), which broke hold on 4,454 endpoints. Each macro now
gets a buffer of its own beside its clock pins, fed from the nearest branch
a set number of levels above the register leaves.

The clock report gives the following insertion delays after the tree
(estimated wires).

======  ========  =========  ===========  =========
Corner  Kind      Mean (ps)  Spread (ps)  From mean
======  ========  =========  ===========  =========
slow    register  303.5      74.1         0.0
slow    macro     265.9      66.4         -37.6
fast    register  184.8      47.5         0.0
fast    macro     166.8      44.8         -18.1
======  ========  =========  ===========  =========

Global routing
==============

At a layer adjustment of 0.25, 44 to 47 gcell edges still exceed the adjusted
capacity, each by one track, and every one of them has free tracks left. They
lie in the gcell column along the pin edge of the inner macros of both sets
(x = 57.0 and 195.5 um) and at the mouth of the set A channel. The global
router's own summary lines are kept in ``tools/log/global-route-first.log``:
44 edges over the adjusted capacity by 44 tracks in all, all with free tracks,
and the tightest area at (198.4, 75.2) to (200.6, 77.5) um filled to 107%.

A region adjustment of 0 over the pin strips raised the count to 178 edges,
and a full M4 capacity brought it to 27 to 32. Neither was kept beyond the
M4 setting. Hold repair at the global routes, limited to the missed endpoints, added
75 buffers where the default had added 1,633 for 65 endpoints.

Detailed routing
================

The first detailed route stopped on DRT-0073: none of the 372 regfile pins
had an access point, since a regfile flush with the core's top edge left its
M4 pins 36 nm off the M4 tracks. The core height is now a multiple of eight
rows (2.16 um), which puts them on track. The route then closed to 369
markers, all on M4 at the regfile pin edge (x = 66.74 um), between the
signal wires and the regfile's own VDD and VSS pins, which start 48 nm inside
the macro edge::

    violation type: Corner Spacing
        srcs: net:_14377_ net:VDD
        bbox = (66.7400, 146.0400) - (66.7570, 146.0640) on Layer M4

Results
=======

The routed layout gives the following figures (func mode, extracted).

===============  ========  ========
Figure           slow      fast
===============  ========  ========
Setup WNS (ps)   +46.0     +248.1
Setup TNS (ps)   0.0       0.0
Hold WNS (ps)    -44.0     -23.9
Cells            47,010    47,010
Cell area (um2)  8,017.2   8,017.2
Router markers   369       369
===============  ========  ========

Open points
===========

Hold misses after extraction, up to 44 ps at the slow corner, on scan inputs
that enter a register behind a late clock gate. The repair met hold by 5 ps
on the estimated clock wires, so the estimate is at least 45 ps optimistic on
gated branches. A repair on the extracted layout has not been run.

The 369 router markers at the regfile pins are not cleared. The global route
overflow of 44 edges is not cleared. The three figures are checked only by
the flow's own reports, with signoff's slack, electrical and clocks checks
run once on this layout.
