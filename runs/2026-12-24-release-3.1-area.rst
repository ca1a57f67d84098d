=====================
Area of release 3.0
=====================

.. sectnum::
   :suffix: .

Breakdown
=========

``make area-breakdown`` (``area/breakdown.py``) reads release 3.0's final
netlist and layout in ``build/deep/layout``, its stage databases and logs,
and the record sign-off run, and writes ``area/breakdown_3.0.rst``. It runs
in 8 s and reproduces the committed file. The sign-off's ``cell_area_um2``
counts every instance in rows that has a signal pin, at its LEF size, so the
3,091 tap cells (90.1 um2) and the fill lie outside it. The classes add up
to the record run's figure exactly, 7,895.55114 um2 in 47,457 cells.

=====================================  ======  =========  =====
Class                                   Cells        um2      %
=====================================  ======  =========  =====
Scan flops                             12,233  4,459.308  56.48
Logic and inverters                    23,775  2,392.272  30.30
Buffers outside the clock tree          9,594    764.371   9.68
Clock-tree buffers and clock gates        942    191.844   2.43
Ties                                      380     16.621   0.21
Spare islands                             533     71.136   0.90
=====================================  ======  =========  =====

The plan's estimate holds for the flops (57%) and logic (32%). The buffers
outside the clock tree are 764 um2, not about 650, and 8,148 of their 9,594
cells are hold buffers (633 um2, 8.0% of the cell area).

Hold buffers
============

The hold buffers come in the clock-tree stage (7,671), at global route
(362), in the ECO (112) and in the shift ECO (3). Traced in the final
netlist, 6,738 sit on scan links, from a flop's QN to the SI of the next flop
in its chain (944 of them also delay a functional path), 506 follow an input
port and 904 lie on functional paths alone.

============================  =====  =========  =========  =====
Scan links                    Links  0 buffers  1 buffer   2
============================  =====  =========  =========  =====
Launch and capture one leaf   4,472      4,472          0      0
On different leaf nets        7,827      1,317      6,282    228
============================  =====  =========  =========  =====

No link between two flops on one leaf net carries a buffer. A link across
leaves loses the clock derates over the branches below the buffer that both
flops share, and 6,510 of the 7,827 such links carry one. The serpentine
order of the stitch after global placement makes most links cross a leaf.
On the clock-tree stage's database at the FF corner, the skew of a link
(capture minus launch arrival) lies within 10 ps either way for all but 1 of
the 12,299 links, with the same spread for buffered and unbuffered links, so
the shared path, not the skew, decides.

Other causes
============

The rest of the buffers outside the clock tree are the scan-enable tree
(541, 57.1 um2), port isolation (343 inputs and 116 outputs, 34.6 um2),
rebuffering in timing-driven placement (352) and in the clock-tree stage's
setup repair (59), slew repair at detailed placement (21) and 12 scan-out
buffers. No buffer carries the names of capacitance, fanout or long-wire
repair, and the logs report no such violation.

Not checked
===========

The unit rule is release 2.1's and gives units by the name or the fan-in.
The 1,436 cells under no unit are mostly port and hold buffers. The breakdown
reads release 3.0's working build, whose final DEF is the released one (md5
902b487f), and was not run on a clean checkout.
