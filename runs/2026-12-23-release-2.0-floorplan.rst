=====================================
Floorplan of release 2.0
=====================================

.. sectnum::
   :suffix: .

Runs
====

The derivative was synthesized from the patched copy (``make compact-synth``:
39,632 cells, 12,368 registers, 19,133 um2 before the scan swap) and its
floorplan planned by ``compact/flow/floorplan_plan.py``. The cell area at the
floorplan, after the scan swap, is 7,345.4 um2, which with 13,010.6 um2 of
macros gives the die of 223.776 x 159.84 um at 59.64%. Both arrangements ran
with ``make compact-trial COMPACT_ARRANGEMENT=...`` through global routing into
``build/compact/trial_*``, on the same netlist and on release 1.4's grid.

Island places
=============

The first trial of each arrangement stopped in the island stage::

    islands: 27 grid places (7 x 5 at 31.35 x 31.10 um, 4 moved off a macro, 8 dropped), 2 channels, 4 gaps
    FAIL: 33 places for 37 islands at the top

With the groups taking 38% of the smaller core, more of the grid points fall
on a macro and are dropped (north arrangement: 25 grid places). The grid
takes whole pitches across the core (the core width in database units
divided by the pitch in database units), so every pitch from 27.44 to
31.1 um gives 7 x 5 cells and too few places. At 25.9 um the grid has 8 x 6
cells of 27.43 x 25.92 um and gives 32 places. The stage now drops the grid
place nearest another place while there are more places than islands::

    islands: 31 grid places (8 x 6 at 27.43 x 25.92 um, 1 moved off a macro, 16 dropped, 1 trimmed), 2 channels, 4 gaps
    islands: 41 islands placed, largest shift from the place 4.34 um

Arrangements
============

The figures of both arrangements are given in the following table, from
``reports/arrangement_3_4_place_dp.rpt`` and ``arrangement_5_1_grt.rpt`` of
each trial folder and the router's log (func at SS).

========================================  ================  ================
Figure                                    South groups      North groups
========================================  ================  ================
Setup after placement, reg to reg         +3.2 ps           -10.5 ps
Setup after placement, output             +12.5 ps          -39.5 ps
Setup / hold after the clock tree         +23.6 / +12.0 ps  +8.9 / +12.0 ps
Setup / hold at global route, unrepaired  +12.6 / +0.8 ps   -12.1 / -10.7 ps
Setup / hold at global route, repaired    +12.6 / +12.0 ps  +12.7 / +12.0 ps
Edges over capacity                       0                 1
Die above 100% of routable capacity       1.5%              2.1%
RAM read nets, guide length               70,837 um         58,698 um
Hadamard nets, guide length               10,176 um         9,682 um
========================================  ================  ================

The north arrangement's worst output path runs from a spare flop in the
south strip to ``scan_out[5]`` on the east edge, and its RAMs, nearer the
central column, shorten the read wires by a sixth. It needs repair at global
route for both setup and hold where the south arrangement needs none for
setup. The south arrangement was taken.

Regfile pins
============

The first full layout of the south arrangement (regfiles at 91.368 and
114.848 um) ended detailed routing with 12 violations at the regfiles' pins::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_14356_ obstruction:
        bbox = (123.2000, 127.3040) - (123.2050, 127.4080) on Layer M4
    [WARNING DRT-9910] 12 violations are left after 6 rounds; this layout does not close.

Five of the six distinct places lie on the second regfile, whose x was off
the 0.108 um grid on which 1.0 placed both. The regfile x is now snapped to
that grid (114.804 um, 15.076 um after the first, as in 1.0), and detailed
routing ends with no violation.

Drop before placement
=====================

``make compact-floorplan-drop`` reads the whole 1.4 workload power at the
floorplan. Its figures are given in the following table (TT, 0.7 V, target
11.52 mV after the margin of 1.215 found on the 1.4 floorplan).

=====================================  ==============  ==============  ============
Floorplan and grid                     VDD             VSS             1.0 method
=====================================  ==============  ==============  ============
1.4 floorplan, 1.4 grid (calibration)  9.49 mV         10.10 mV
North groups, 1.4 grid                 12.99 mV, fail  10.82 mV        6.72 mV
South groups, 1.4 grid                 9.43 mV         9.26 mV         4.83 mV
North groups, six band straps          11.27 mV        9.32 mV         5.80 mV
South groups, six band straps          8.37 mV         8.10 mV         4.04 mV
=====================================  ==============  ==============  ============

The worst points of the north arrangement are the RAM pins under the east
band, fed sideways on M6. Closer M5 straps (4.32 and 3.24 um) gained 0.4 and
1.2 mV there, and six wide band straps in each gap 1.7 mV, without taking M5
tracks from the signals, so only the band straps changed.

Not checked
===========

The arrangements were compared on one synthesis and one placement seed each.
The drop method spreads the cells evenly, so it cannot show a hot spot of the
placed layout; the 1.4 sign-off's worst point was such a spot, which the
margin covers only as far as 1.4's is typical.
