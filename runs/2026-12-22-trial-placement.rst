==============================
Trial placement and lane count
==============================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit 7ec16f2, which added this record.

The first netlist of the complete RTL at 16 lanes (37,777 cells with the ten
macros, 12,262 registers) was taken through the floorplan, the power grid, the
scan swap, global placement, scan stitching and detailed placement with
``make place``. The die came out at 253.15 x 180.90 um from 46% utilisation at
the floorplan.

Growth and the lane decision
============================

The growth from synthesis to placement replaces the planned factor of 1.2 in
the lane rule. It is measured before the clock tree and hold repair, which
come later. The counts are given in the following table.

================================  ==========  =========
Figure                            16 lanes    8 lanes
================================  ==========  =========
Synthesized cells                 37,828      36,305
Placed cells (trial, 16 lanes)    40,632
Growth, placed over synthesized   1.076
Expected placed cells             40,700      39,060
Distance from 50,000              9,300       10,940
================================  ==========  =========

Sixteen lanes stay, because their expected count lies nearer 50,000. The
decision agrees with the one taken at the first synthesis with the planned
factor. The clock tree, hold repair and port buffers raised the count to
47,010 at the first route, a growth of 1.24 over synthesis.

Placement results
=================

The placement report (``build/layout/reports/place_summary.rpt``) read as
follows, in func mode at the slow corner with ideal clocks::

    placed_cells                    40632
    cell_area_um2                  7451.9
    macro_area_um2                13010.6
    utilisation_pct                 46.57
    wns_ps                          -3.9
    tns_ps                          -3.9

The static drop at the floorplan, with the macro power alone and the M9 pins
as sources, was 6.49 mV on VDD and 6.46 mV on VSS (1.03% and 1.02% of
0.63 V). With the stock M6 straps over the outer macro columns the same run
read 14.78 mV (2.35%), so the wider and denser straps are needed.

The worst setup path ran through a 20-stage carry chain in the SATD engine,
from the Hadamard output to the block sum. Repeated global placements of the
same netlist moved the worst slack between -51 and -4 ps, so the margin at
placement is thin and the clock tree and repair stages were left to recover
it (+21 ps after the tree, +46 ps after routing, in the first-route record).
