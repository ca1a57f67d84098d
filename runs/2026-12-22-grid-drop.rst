=====================================
Static drop of the SGPM power grid
=====================================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit 8db97a4, which added this record.

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um outside the two M7 bands, and an M8 and M9 mesh with the supply
pins on M9. The outer RAMs under the bands are fed on M6 from the first M7
straps beside each band, over wide extra M6 straps. The sign-off check solves
each net at the typical corner (0.7 V, limit 2%, so 14 mV) with the
workload's power of 77.5 mW, fed over the whole length of the M9 pins.

The first routed layout failed on VDD::

    fail drop/VDD: 2.6833 % (at most 2), 18.8 mV at macro_clkbuf_04272 (68.472, 177.39)

VSS passed at 11.7 mV (1.67%).

Diagnosis
=========

The worst drop per window of the first layout is given below (mV, 13 columns
of about 19.5 um, 10 rows of 18 um, north edge on top).

::

     6.0   6.8  10.1  18.8  12.8   7.5   3.2   2.9   3.0   2.9   2.2   1.6   1.8
     6.2   5.6   7.2  12.9  12.6   5.1   2.1   1.1   1.2   1.3   1.8   3.4   3.9
     9.2   9.1   6.3   6.0   5.6   3.4   2.1   1.6   2.8   2.8   6.1   8.7   8.8
      -    6.1   6.1    -    2.6   2.8   1.9   2.3   4.0    -    6.1   6.1    -
    11.0   6.6   6.6   4.9   1.9   1.8   4.0   2.4   2.9   4.8   6.6   6.6  11.4

The worst cell is a BUFx12f macro clock buffer at the west end of the top
row, in the stretch of rows between the east halo of the upper regfile
(x = 67.79 um) and the first core M5 pair at x = 72.6 um. The two core M5
pairs at x = 61.8 and 67.2 um end at y = 144.2 um under the regfile halo, so
these rows are fed from the east only. Along the top row the drop rose from
13.6 mV at the M5 pair to 18.8 mV at the buffer.

Most of the drop lay above M5. M8 had pairs every 21.6 um with VSS first,
so the last VDD strap sat at y = 158.6 um and VSS at y = 177.0 um. The VDD
M7 straps stopped at the last M6 pair (y = 176.0 um), and the current of the
north rows ran about 18 um down M7 (0.544 um wide) to reach M8. That is why
VDD failed while VSS passed, although the M9 VDD pin at x = 71.4 um lies only
3 um from the buffer. The outer RAM columns were limited by the same long M7
runs beside the bands and by the M6 span of about 26 um from the band edge to
the centre of each RAM.

Fix
===

The changed values are held in the grid's own settings file and are listed
below.

===================  ============  ============  =========================================
Setting              Before        After         Effect
===================  ============  ============  =========================================
M8 width / spacing   1.6 / 1.6 um  1.2 / 1.2 um  spacing rule for wide M8 still met
M8 pitch / offset    21.6 / 2.0    10.8 / 1.0    an M8 pair every 10.8 um, VDD 0.3 um
                                                 from the north edge of the core
Band fill straps     none          0.288 um      76 narrow M6 straps over the outer RAMs
===================  ============  ============  =========================================

The M7 straps now run to the top M8 VDD strap (y = 179.0 um). The fill straps
lie halfway between the wide band straps and end at the RAM edges, so the M6
tracks in the channels are as free as before. No shape was added to M7 in the
bands, M8 and M9 still carry power only, and nothing changed within 5 um of the
regfile pin edge (x = 66.7 um).

Results
=======

The trial layout was run from the floorplan to the GDS with the current flow,
whose floorplan now splits the rows of each RAM group. The figures are given
below. The sign-off check was run on the trial. For a comparison on the same
placement and routing, the old M8 mesh was put back on the trial's routed
database and the fill straps were removed, and the check's solver was run on
that database with the same power.

=================================  ============  ============  ============
Figure                             First run     Trial, old    Trial, new
                                                 grid          grid
=================================  ============  ============  ============
Sign-off drop, VDD (mV / %)        18.8 / 2.68   18.7 / 2.67   10.5 / 1.50
Sign-off drop, VSS (mV / %)        11.7 / 1.67   10.6 / 1.52   8.8 / 1.26
Flow drop stage, VDD / VSS (mV)    n/a           6.11 / 6.28   4.82 / 5.09
Router markers                     370           n/a           0
Final setup / hold WNS, slow (ps)  n/a           n/a           17.4 / 19.0
Final hold WNS, fast (ps)          n/a           n/a           2.1
=================================  ============  ============  ============

The flow's drop stage counts the macros alone at 0.63 V, and its old-grid
figure comes from the default layout on the same floorplan. The new grid
brings the outer RAM columns from about 11 mV to 8 mV. The hot spot stays at
the same place, a macro clock buffer at (68.472, 177.39) um::

    Worstcase IR drop: 1.05e-02 V
    Percentage drop  : 1.50 %

The check now passes both nets, and only reports the pending entry that the
first run had left for VDD::

    fail pending/drop/VDD: nothing fails under the pending row sgpm:ir:drop/VDD: remove the row

Along that row the drop is 5.0 mV at the M5 pair (x = 72.8 um) and 10.5 mV at
the buffer, so the rail stub east of the regfile is now the larger part.

Open points
===========

- VDD is at 1.50% against the 2% limit. The rows between the regfile halo and
  x = 72.6 um still have no M5 strap. A short M5 pair near x = 70 um over the
  top rows, or a narrower east halo of the regfile grid, would remove most of
  the remaining 5.5 mV. Both add M2 to M5 via stacks near the regfile pins,
  which the router would have to pass, and neither was tried.
- The pending entry for ``sgpm:ir:drop/VDD`` was removed when this grid was
  taken into the default layout.
- The stage that rebuilds the grid did not see a change to the grid's own
  settings file until ``flow/pdn_settings.tcl`` was added to its inputs in the
  Makefile.
- The trial was not checked for timing at sign-off, DRC, LVS or the
  equivalence of its netlist. Only the power and drop checks were run.
- The sign-off power rests on activity from a run without cell delays and on
  the stated macro power, so the drop is an estimate.
