=================================
SGPM Search Engine Specification
=================================

.. sectnum::
   :suffix: .

Design
======

The SGPM engine ranks spatial geometric-partition intra candidates for one
encoder core. For each coding unit (CU) of 8x8, 16x16 or 32x32 samples it
receives up to four intra angles and up to eight candidates. A candidate is one
of the 64 geometric partitioning splits of ITU-T H.266 together with an ordered
pair of the CU's angles. The engine predicts each angle once, blends the two
predictions of each candidate with the clipped distance weights of the split,
computes the unnormalised 8x8 Hadamard SATD against the original samples and
returns the best two candidates of each CU, in CU order.

The block is one flat level with the top module ``sgpm``, built in ASAP7 for a
1.0 GHz core clock. It holds about 50,000 placed standard cells and ten SRAM
macros. There is no hardened partition below it. All checks run on this one
level, and the timing of the level is its flat timing.

The sizing parameter ``LANES`` is the number of samples per cycle through the
blend and the Hadamard transform. It is 16 by default and 8 is accepted, because
the transform works on groups of eight samples.

The specification's cell limit is the planned size, about 50,000 placed
standard cells with ten macros (SGPM search engine, Targets and results). The
size bar admits a synthesized netlist of up to 1.5 times it, 75,000 cells.

The main figures are given in the following table. Measured values come from
the whole sign-off of commit a6bf874 from a clean checkout and its testbench
(run record "Sign-off of the head and release 1.0").

===================================  ==================  =========  =======================
Figure                               Value               Limit      Status
===================================  ==================  =========  =======================
Core clock ``clk``                   1.0 GHz             1.0 GHz    met at SS (+33.4 ps)
Fabric clock ``hclk``                500 MHz             500 MHz    met
Placed standard cells                49,666              50,000     measured
SRAM macros                          10                             fixed
Die outline                          254.02 x 181.44 um             measured
Starting utilisation                 45.6%               46%        measured
Cycles per CTU, sustained, 16 lanes  8,642               16,000     measured
Last read to selector, 16 / 8 lanes  17 / 18 cycles      22 cycles  16 + 1 measured at 16
SLVT share of cells                  2.9%                25%        measured
Static drop per rail, TT             1.50% (VDD)         2%         measured
===================================  ==================  =========  =======================

Algorithm
=========

The engine follows ITU-T H.266, "Versatile video coding", with the
simplifications of a search stage. The final prediction of the chosen candidate
is formed again at reconstruction, which allows cheaper filters in the search
than in the decoder. Samples are 10-bit unsigned and the mid value is 512. The rules
below are bit exact.

Reference samples and substitution
----------------------------------

The reference of an N x N CU has 4N+1 samples: the corner T[-1], the top line
T[0..2N-1] from left to right and the left line L[0..2N-1] from top to bottom.
The substitution follows the reference sample substitution process of H.266
section 8.4.5.2, applied to whole segments instead of single samples. The
header of the command marks five segments as available or not. In scan order
they are the following:

* bottom-left, L[2N-1] up to L[N] (bit 44 of the header),
* left, L[N-1] up to L[0] (bit 45),
* corner, T[-1] (bit 46),
* top, T[0] to T[N-1] (bit 47),
* top-right, T[N] to T[2N-1] (bit 48).

When no segment is available, all samples are 512. Otherwise each sample of an
unavailable segment takes the value of the sample just before the segment in
scan order, after that sample has itself been substituted. A segment with no
available sample before it takes the first sample of the first available
segment.

Smoothing
---------

For N = 16 and N = 32 the substituted line is filtered with [1 2 1] along the
scan order, as ``q = (prev + 2*cur + next + 2) >> 2``. The two end samples
L[2N-1] and T[2N-1] are kept. An 8x8 CU is not smoothed.

The filtering process of neighbouring samples in H.266 section 8.4.5.2 decides
from the mode and the size. Here the decision rests on the size alone, because
one reference window serves all angles of a CU. Filtering per angle would need
a second window and a second smoothing pass for each CU.

Angular prediction
------------------

The prediction follows the specification of the INTRA_ANGULAR2..INTRA_ANGULAR66
intra prediction modes in H.266 section 8.4.5.2, with its intraPredAngle table.
It uses the 2-tap interpolation at 1/32 sample for all sizes and has no
wide-angle modes, no boundary filters and no position-dependent filtering.

Modes 34 to 66 form the vertical class and modes 2 to 33 the horizontal class.
The main reference ``main`` and the side reference ``side`` are taken as
follows::

   vertical   : main[i] = T[i-1] for i = 0..2N     side[k] = L[k-1] for k = 1..2N
   horizontal : main[i] = L[i-1] for i = 0..2N     side[k] = T[k-1] for k = 1..2N
   both       : main[0] = T[-1]                    main[2N+1] = main[2N]

When the angle A is negative, the main reference is extended by projecting the
side reference with the inverse angle::

   main[i] = side[min((i*invAngle + 256) >> 9, 2N)]    for i = -N..-1

Only entries from ``((N*A) >> 5) + 1`` upwards are ever read. With
``(u, v) = (x, y)`` for the vertical class and ``(u, v) = (y, x)`` for the
horizontal class, where x is the column and y the row, each sample is::

   pos  = (v + 1) * A
   idx  = pos >> 5                        (arithmetic shift)
   f    = pos & 31
   pred = ((32 - f)*main[u + idx + 1] + f*main[u + idx + 2] + 16) >> 5

The angle A and the inverse angle of each mode are given in the following
table. The inverse angle is ``Round(16384 / A)``, rounded away from zero, and
is needed for negative angles only.

   ====  =====  ===  ====  =====  ======  ====  =====  =====  ====  =====  ======  ====  =====  ===
   Mode  Angle  Inv  Mode  Angle     Inv  Mode  Angle    Inv  Mode  Angle     Inv  Mode  Angle  Inv
   ====  =====  ===  ====  =====  ======  ====  =====  =====  ====  =====  ======  ====  =====  ===
      2     32         15      3            28    -16  -1024    41    -14   -1170    54      4
      3     29         16      2            29    -18   -910    42    -12   -1365    55      6
      4     26         17      1            30    -20   -819    43    -10   -1638    56      8
      5     23         18      0            31    -23   -712    44     -8   -2048    57     10
      6     20         19     -1  -16384    32    -26   -630    45     -6   -2731    58     12
      7     18         20     -2   -8192    33    -29   -565    46     -4   -4096    59     14
      8     16         21     -3   -5461    34    -32   -512    47     -3   -5461    60     16
      9     14         22     -4   -4096    35    -29   -565    48     -2   -8192    61     18
     10     12         23     -6   -2731    36    -26   -630    49     -1  -16384    62     20
     11     10         24     -8   -2048    37    -23   -712    50      0            63     23
     12      8         25    -10   -1638    38    -20   -819    51      1            64     26
     13      6         26    -12   -1365    39    -18   -910    52      2            65     29
     14      4         27    -14   -1170    40    -16  -1024    53      3            66     32
   ====  =====  ===  ====  =====  ======  ====  =====  =====  ====  =====  ======  ====  =====  ===

GPM weights and blend
---------------------

The weights follow the weighted sample prediction process for geometric
partitioning mode in H.266 section 8.5.7.2, applied to two intra predictions
instead of two inter predictions. The split index s selects the pair
(angleIdx, distanceIdx) of Table 36 of that section, as given in the following
table (row start plus column offset).

   =====  ====  ====  ====  ====  ====  ====  ====  ====
   Split    +0    +1    +2    +3    +4    +5    +6    +7
   =====  ====  ====  ====  ====  ====  ====  ====  ====
       0   0,1   0,3   2,0   2,1   2,2   2,3   3,0   3,1
       8   3,2   3,3   4,0   4,1   4,2   4,3   5,0   5,1
      16   5,2   5,3   8,1   8,3  11,0  11,1  11,2  11,3
      24  12,0  12,1  12,2  12,3  13,0  13,1  13,2  13,3
      32  14,0  14,1  14,2  14,3  16,1  16,3  18,1  18,2
      40  18,3  19,1  19,2  19,3  20,1  20,2  20,3  21,1
      48  21,2  21,3  24,1  24,3  27,1  27,2  27,3  28,1
      56  28,2  28,3  29,1  29,2  29,3  30,1  30,2  30,3
   =====  ====  ====  ====  ====  ====  ====  ====  ====

The distance table disLut of Table 37 is given in the following table (row
start plus column offset).

   =====  ==  ==  ==  ==  ==  ==  ==  ==
   Index  +0  +1  +2  +3  +4  +5  +6  +7
   =====  ==  ==  ==  ==  ==  ==  ==  ==
       0   8   8   8   8   4   4   2   1
       8   0  -1  -2  -4  -4  -8  -8  -8
      16  -8  -8  -8  -8  -4  -4  -2  -1
      24   0   1   2   4   4   8   8   8
   =====  ==  ==  ==  ==  ==  ==  ==  ==

For an N x N CU, the weight of the sample in column x and row y is derived as
follows, with arithmetic shifts::

   dX       = disLut[angleIdx]
   dY       = disLut[(angleIdx + 8) % 32]
   partFlip = (13 <= angleIdx <= 27) ? 0 : 1
   shiftHor = (angleIdx % 16 == 0) ? 1 : 0
   step     = (distanceIdx * N) >> 3
   delta    = (angleIdx < 16) ? step : -step
   shiftHor == 0 : offX = -N/2          offY = -N/2 + delta
   shiftHor == 1 : offX = -N/2 + delta  offY = -N/2
   wIdx     = (2*(x + offX) + 1)*dX + (2*(y + offY) + 1)*dY
   wIdxL    = partFlip ? 32 + wIdx : 32 - wIdx
   w        = Clip3(0, 8, (wIdxL + 4) >> 3)

The shiftHor rule is that of the standard with nW = nH, whose size test always
holds for a square CU. The blended sample is
``P = (w*PA + (8 - w)*PB + 4) >> 3``, where PA and PB are the predictions of the
candidate's angle slots A and B. The same value is
``PB + ((w*(PA - PB) + 4) >> 3)``. Equal slots are legal and give P = PA.

SATD
----

For each 8x8 block the difference ``D = P - O`` against the original samples O
is transformed as ``T = H8 * D * H8``, where H8 is the 8x8 Hadamard matrix with
entries of +1 and -1. The row order of H8 does not change the result. The block
cost is the sum of ``|T[i][j]|`` over all 64 entries, without normalisation or
rounding, and the candidate cost is the sum over the blocks of the CU.

Since a difference lies within 1023 in magnitude, a block cost is at most
64 x 8 x 1023 = 523,776, which fits in 19 bits. A 32x32 candidate has 16
blocks, and its cost of at most 8,380,416 fits in 23 bits.

Candidate ranking
-----------------

The two lowest costs of a CU are reported. A strictly smaller cost ranks first,
and on equal cost the lower candidate index ranks first. With one candidate the
second place carries index 0 and the cost 7FFFFF (hex), which is above any real
cost.

Units and pipeline
==================

Units
-----

Data flows from the north edge of the block to the south edge. The units and
their planned sizes at 16 lanes are given in the following table.

=================  ==================  ==================================================================  ===============  =============
Unit               Modules             Function                                                            Rate             Planned cells
=================  ==================  ==================================================================  ===============  =============
Command unit       ``sgpm_cmd``        command decode, field checks, descriptor queue                      1 beat/cycle             1,500
Neighbour store    ``sgpm_nbr_store``  two regfiles as one circular buffer of 128 beats, 3-beat prefetch    1 beat/cycle               500
Reference unit     ``sgpm_ref``        substitution, [1 2 1] smoothing, double-buffered window             8 samples/cycle          5,000
Angular predictor  ``sgpm_pred``       side projection, 2-tap interpolation, tile transpose, write gather  8 samples/cycle          6,500
Prediction buffer  ``sgpm_pbuf``       eight 64x256 macros, read registers and bank multiplexer            2 words/cycle            4,000
Read issue         ``sgpm_issue``      candidate and word order, result credits, set release               1 word/cycle
Weight and blend   ``sgpm_blend``      GPM weight per sample and blend                                     LANES/cycle              4,500
Original queue     ``sgpm_org_queue``  input queue and delay to the difference stage                       1 beat/cycle             2,500
SATD engine        ``sgpm_satd``       difference, Hadamard rows, transpose, columns, absolute sum         LANES/cycle             14,000
Selector           ``sgpm_select``     best two per CU, result queue                                       1 result/CU              1,000
Register block     ``sgpm_regs``       AHB-Lite slave, status, sticky errors, crossings                                             1,500
=================  ==================  ==================================================================  ===============  =============

The units come to about 41,000 logic cells. Scan, clock gates, the clock tree
and hold and timing repair are expected to add 15 to 25%, which gives about
50,000 placed cells.

``LANES`` is fixed after the first synthesis. The expected placed count is the
synthesised count times the growth from synthesis to placement, taken as 1.2
until the trial placement measures it. The lane count whose expected placed
count is nearer 50,000 is chosen.

Pipeline latency
----------------

A candidate's cost must reach the selector within 22 cycles of the candidate's
last prediction read, because the mode decision stage reads each result at a
fixed offset. The SATD engine transforms two columns per cycle at either lane
count, with a double-buffered transpose, so at 8 lanes a block fills in 8
cycles and drains in 4. The stages from the last read to the selector are given
in the following table.

============================================================  ========  =======
Stage                                                         16 lanes  8 lanes
============================================================  ========  =======
Macro read to group read register                                    2        2
Group select register                                                1        1
Blend (second row of the last word a cycle later at 8 lanes)         1        2
Difference                                                           1        1
Row transform                                                        2        2
Transpose write, block complete                                      1        1
Column transform of the last column pair                             5        5
Absolute value and sum                                               2        2
Block and CU accumulation                                            1        1
Selector update                                                      1        1
Total                                                               17       18
Spare against the bound of 22                                        5        4
============================================================  ========  =======

The spare cycles are kept for wire stages found in placement. The first
candidates are the read buses from the macro channels to the group select. They
run about 80 um, that is half a channel (10 um), the inner macro column (33 um)
and half the central column (37 um).

The assertion ``sgpm_latency_check`` counts from the cycle in which the
candidate's last read is issued to the cycle in which its cost is presented to
the selector, so it counts every stage of the table but the selector update.
It fails a testbench run when that count exceeds 22, and the LATENCY register
shows the largest count since the last core reset. The RTL gives 16 at 16 lanes
and 17 at 8 lanes, that is 17 and 18 with the selector update, as the table
plans. Every testbench run checks the count of 16 at 16 lanes, while the count
of 17 at 8 lanes comes from ``make lanes``, outside the sign-off (run record
"Bench and synthesis at 8 lanes").

Schedule and throughput
-----------------------

The predictor writes each angle of a CU into the prediction buffer at 8 samples
per cycle, whatever the sign of the angle. A negative angle also reads the
projected side reference, whose entries are computed one per cycle into a bank
of 32, entry m at place m-1, while the angle's own rows issue. Its first row
issues two cycles after the computation starts, and every row reads only
entries already written: a row y of the vertical class reaches entry y at
most, and the horizontal class, whose first rows reach furthest, takes the row
pairs of each strip from the last to the first. The computation for the next
negative angle starts when the angle that holds the bank issues its second
last row, and a CU's first one needs only the CU's own window.

The read issue then reads, for each candidate and each word of the CU, the
two operand words and pops one original beat. At 16 lanes one word is
issued per cycle and at 8 lanes one word every two cycles. The issue waits for
the original beat and for a result credit, so nothing after the issue point
ever stalls.

The prediction buffer has two sets. The predictor fills one set with the
next CU while the blend reads the other, and the reference unit loads the next
window while the predictor works from its own copy. A set is released when the
last read of its CU has completed in the macros.

The cycles per CU with four angles and eight candidates are given in the
following table.

=======  =====  ===============  =========  ===============  ==============
CU size  Words  Neighbour beats  Predictor  Blend, 16 lanes  Blend, 8 lanes
=======  =====  ===============  =========  ===============  ==============
8x8          4                5         32               32              64
16x16       16                9        128              128             256
32x32       64               17        512              512           1,024
=======  =====  ===============  =========  ===============  ==============

A CTU of 64x64 samples is searched at all three sizes: 64 CUs of 8x8, 16 of
16x16 and 4 of 32x32. Each size covers the 4,096 samples once, and the blend
needs 3 x 4,096 x 8 / LANES cycles per CTU. That is 6,144 cycles at 16 lanes and
12,288 at 8 lanes, against the limit of 16,000 cycles per CTU, which leaves
9,856 and 3,712 cycles for reference loads, pipeline fill and stalls. The predictor
also needs 6,144 cycles per CTU at four angles and overlaps with the blend. The
sustained workload of the testbench (two CTUs, each 32x32 quadrant in raster
order as its sixteen 8x8 CUs in raster order, its four 16x16 CUs and then the
32x32 CU, every CU with four angles and eight candidates, ports always ready)
must stay within 16,000 cycles per CTU, and 11,000 is the aim at 16 lanes.

Memories
========

The block holds ten macros, given in the following table.

=================  ======================  =====  =============  ===========================================================
Group              Macro                   Count  Size (um)      Use
=================  ======================  =====  =============  ===========================================================
Neighbour store    ``fakeregfile_128x64``      2  8.36 x 33.60   two-port, 128 words of 64 bits, one circular beat buffer
Prediction buffer  ``fakeram7_64x256``         8  33.25 x 46.80  single-port, 64 words of 256 bits, one angle of one CU each
=================  ======================  =====  =============  ===========================================================

The macros take 2 x 280.9 + 8 x 1,556.1 = 13,011 um2. Each sits behind a
wrapper (``sgpm_rf_128x64``, ``sgpm_ram_64x256``).

The neighbour store keeps samples 0 to 3 of each 80-bit beat in bits 39:0 of
regfile 0 and samples 4 to 7 in bits 39:0 of regfile 1, at the same address.
The two regfiles form one buffer of 128 beats, which holds the references of
seven 32x32 CUs (7 x 17 = 119 beats). A prefetch queue of three beats after
the regfiles gives the reference unit one beat per cycle despite the
regfiles' read latency, so the store holds 131 beats in all.

In the prediction buffer a word holds 16 ten-bit samples in bits 159:0, in the
sample order of the original stream, and bits 255:160 are unused. The word
address is the word index of the CU (0 to 63). One macro holds one angle of a
CU of up to 32x32. The eight macros form two sets of four. Set A (set 0) is the
west group and set B (set 1) the east group, and angle slot s is macro s of its
set. The predictor writes one set while the issue reads the other, so a
single-port macro never sees a read and a write together. A candidate whose two
slots are equal needs one read for both operands.

Both macros come with a typical-only timing view. The flow derates them by 10%,
and all figures that rest on them are estimates. The macro inputs need 50 ps
of hold, which is covered by clocking the macros from an earlier branch of the
clock tree.

Clocks, resets and modes
========================

Clocks
------

The clocks are given in the following table.

======  ========  ======  ==========  ====================================
Clock   Port      Period  Scan shift  Contents
======  ========  ======  ==========  ====================================
Core    ``clk``   1.0 ns  10 ns       everything except the register block
Fabric  ``hclk``  2.0 ns  10 ns       AHB-Lite register block
======  ========  ======  ==========  ====================================

The two clocks are asynchronous. The enable reaches ``clk`` through a 2-flop
synchroniser, level status returns the same way, and counters and error events
cross by a request and acknowledge snapshot. Timing is closed at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and hold also at the fast
corner. The clock uncertainty is 30 ps for setup and 8 ps for hold.

Each interface is given a budget outside the block, which applies to all its
ports in both directions. The budgets are given in the following table.

============  ===========  ==============
Interface     Ports        Budget outside
============  ===========  ==============
Commands      ``cmd_*``    450 ps
Neighbours    ``nbr_*``    550 ps
Originals     ``org_*``    400 ps
Results       ``res_*``    500 ps
AHB-Lite      ``ahb_*``    1.0 ns
Fabric reset  ``hresetn``  1.0 ns
Scan          ``scan_*``   500 ps
============  ===========  ==============

Input data go straight into a register, and each valid or ready passes
through at most a few gates between its port and a flop, so each budget leaves
most of the cycle to the path inside the block. The scan ports keep their
budget in both modes.

Resets
------

Each clock domain has its own active-low reset, and a reset of one domain alone
clears that domain only. ``rst_n`` is asynchronous. It passes through a 2-flop
synchroniser in ``sgpm_core_reset`` and is applied as the synchronous internal
reset ``core_rst``, because no ASAP7 scan flop has an asynchronous reset.
``hresetn`` follows the AHB-Lite rule (released just after a rising ``hclk``
edge) and is used directly as a synchronous reset, timed as an ``hclk`` input.
The exact effect of each reset at the ports is given in the SGPM Search Engine
Interface, section 8.

Modes
-----

The block has two modes. In ``func`` the inputs ``scan_en`` and ``test_mode``
are held at 0. In ``shift`` both are 1 and both clocks run at 10 ns. While
``test_mode`` is 1, ``core_rst`` is taken straight from ``rst_n``, bypassing
the synchroniser, so that the reset can be controlled in capture.

Scan and clock gating
---------------------

Scan is full scan with muxed scan flops in 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). Fifteen chains are clocked by ``clk`` and one by ``hclk``,
so no chain mixes clocks. The chains are stitched in the layout flow, and the
RTL ties ``scan_out`` low.

Wide register banks that load on a valid signal (transpose buffers, reference
window, tile buffer and pipeline banks) are clocked through ``sgpm_clock_gate``,
a wrapper of the integrated clock gate ``ICGx1_ASAP7_75t_L``. ``scan_en`` drives
the test enable of all clock gates, which keeps all flops clocked in
``shift`` mode.

Physical design
===============

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is high. Its size is set by a
starting utilisation of 46%, counted as standard cells plus macros over the
core area and measured on the scan-inserted netlist at the floorplan, before
the clock tree and repair. With about 7,000 um2 of cells there (planned) the
core is derived as follows::

   area   = (7,000 + 13,011) / 0.46       = 43,502 um2
   height = sqrt(43,502 / 1.4)            = 176.3 um
   width  = 1.4 x 176.3                   = 246.8 um

The core is therefore about 247 x 176 um. The macros take 30% of it and the
cells 16% at the floorplan. The scan-inserted netlist of the RTL at freeze
holds 7,166 um2 of cells, so the flow sizes the die from that figure, with the
die 1.4 times its height, the core 2.16 um inside it and the core height a
multiple of eight rows (so that the regfile pins fall on the M4 tracks)::

   die    = 254.02 x 181.44 um            = 46,089 um2
   core   = 249.70 x 177.12 um            = 44,226 um2
   start  = (7,166 + 13,011) / 44,226     = 45.6%

The outline is frozen at RTL freeze.

The placement follows the data flow, as sketched below (north at the top).

.. code-block:: text

   north: nbr_* (west half), org_* (east half)
   +---------------------------+----------------+---------------------------+
   | command unit    neighbour | reference unit | original queue            |
   | (cmd_* west)    store     | predictor      |                           |
   +-------+------+------------+                +-------+------+------------+
   | A0 MY | chan | A1 R0      | group select   | B0 MY | chan | B1 R0      |
   | A2 MY |  A   | A3 R0      | blend          | B2 MY |  B   | B3 R0      |
   +-------+------+------------+ SATD engine    +-------+------+------------+
   | register block,           | selector,      | scan                      |
   | synchronisers             | result queue   |                           |
   +---------------------------+----------------+---------------------------+
   south: ahb_*, hclk, hresetn (west), res_*, clk, rst_n (centre)

Each prediction set is a 2 x 2 group. The macro pins are all on one edge (M4),
so the west column of a group is mirrored (MY) and both columns face a vertical
channel of at least 20 um inside the group, because rows narrower than 14 um
beside a macro get no taps. The channel holds the read registers, the first
4:1 stage of the bank multiplexer, the write data registers and the hold
buffers of the macros. The two rows of a group stand 15.12 um apart. Abutted,
the lowest pin of an upper macro would face the obstruction of the macro below
closer than the M4 spacing rule allows, and a gap under 14 um would get no
taps. In the layout a group is 2 x 33.25 + 21.6 = 88.1 um wide and
2 x 46.8 + 15.12 = 108.72 um high, and the two groups leave a central column of
73.5 um for the group select, blend and SATD engine. The
neighbour store regfiles stand at the north edge under the ``nbr_*`` pins, with
their pins facing the reference unit.

M7 runs north to south. Two bands at the west and east edges, each one sixth of
the die width (about 41 um) and so covering the outer macro columns (33.25 um),
carry no shape of the block on M7, neither signal, clock, power nor pin. They
leave one third of the M7 tracks to the encoder core's CTU buses and are routing
obstructions from the floorplan on. Signals are routed on M2 to M7, and M8 and
M9 carry power only.

The pins are placed by interface on the edges given in the following table.

=====  =====================================================  ====
Edge   Ports                                                  Pins
=====  =====================================================  ====
North  ``nbr_*`` (west half), ``org_*`` (east half)            244
West   ``cmd_*``                                                66
South  ``ahb_*``, ``hclk``, ``hresetn``, ``res_*``,            156
       ``clk``, ``rst_n``
East   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    34
=====  =====================================================  ====

Power grid
----------

The grid uses the layers given in the following table.

======  ============================================================================
Layers  Use
======  ============================================================================
M1, M2  rails along the standard cell rows
M5, M6  straps over the whole core, wider and denser M6 over the outer macro columns
M7      straps outside the two reserved bands
M8, M9  mesh over the whole die, supply pins on M9
======  ============================================================================

The macros have their supply pins on M4 and are reached from the M5 straps. M6
reaches M8 only through M7, so the outer macros under the reserved bands are
fed sideways on M6 across the band, about 41 um. With the stock M6 straps
(0.288 um wide at a 5.4 um pitch) the drop run at the floorplan read 14.78 mV
(2.35% of 0.63 V) at one macro (run record "Trial placement and lane count").
The M6 straps over the outer macro columns, where no signal needs M6, are
therefore made wider and denser, with four straps of 0.544 um in each 5.4 um
pitch.

The static drop must stay within 2% of the supply on VDD and on VSS. The flow
checks it at the floorplan against 12.6 mV (2% of 0.63 V at SS) with the
stated macro power alone, 3 mW for each 64x256 macro and 2 mW for each 128x64
regfile, 28 mW for the ten macros. The sign-off checks it at TT against 14 mV
(2% of 0.70 V) with the workload's power of the cells and the macros, the
stated figures included.

Clock tree
----------

The core clock tree starts at ``clk`` on the south edge, is built on M5 and
above, and balances the flops to a skew of about 30 ps (30.1 ps at SS in the
sign-off of commit a6bf874). The clock pins of the macros hang
on an earlier branch to cover their hold. The ``hclk`` tree stays in the
south-west corner with the register block.

Threshold voltage plan
----------------------

Flops and clock buffers are LVT. RVT cells are used for leakage recovery, and
SLVT cells only on critical paths, at most 25% of all cells.

The 1.1 GHz grade
=================

Clock and what stays
--------------------

A faster grade of the block closes ``clk`` at 0.909 ns (1.1 GHz) at the same
corners, with the same 5% on-chip variation and the same uncertainty (30 ps
setup, 8 ps hold). It is the same design: the same RTL and netlist, ``LANES``
16, the ten macros, the frozen outline, the same pins in the same order on the
same edges and the same M7 bands, so that its abstract drops into the place of
the 1.0 GHz block. ``hclk`` stays at 2.0 ns and scan shift at 10 ns. Full
scan, clock gating, the 2% drop per rail, the SLVT share of 25%, the 22-cycle
bound and the 16,000 cycles per CTU are unchanged, and both hold in cycles at
either clock.

The grade is built by ``make grade`` in ``build/grade``. The 1.0 flow runs
there from a copy of its scripts and constraints with release 1.1's patch and
the grade's patch applied, so that the 1.0 and 1.1 files stay as released.

Budgets
-------

The port budgets outside the block stay in ns as at 1.0 GHz, because the
neighbouring logic's arrival is wire and clock to output, not a share of the
period. Every path inside the block therefore loses the whole 91 ps. The
budgets of each class on the released layout are given in the following
table, from the sign-off of release 1.0 (commit a6bf874) and from the same
layout timed at 0.909 ns (run record "Starting point of the 1.1 GHz grade").

=============================================  ===========  ===========
Class at SS                                    1.0 ns       0.909 ns
=============================================  ===========  ===========
Register to register, func                     +33.4 ps     -57.6 ps
Port input, func (worst is ``res_ready``)      +73.8 ps     -17.2 ps
``rst_n`` to the readies and ``res_valid``,    +81.7 ps     -9.3 ps
shift
Port output, func                              +150.1 ps    +59.1 ps
Crossings under the bound                      +181.0 ps    +90.0 ps
=============================================  ===========  ===========

The register paths that fail lie in the reference ring and its descriptor,
the predictor's projection accumulators and slopes, the SATD pair sums and
the blend weights. Each spends 807 to 845 ps in 19 to 27 cells and under
12 ps in wire, so the cure is cell speed, not placement.

Constraints
-----------

The grade's constraints are release 1.1's with ``clk`` at 909 ps and every
``set_max_delay`` on crossings and asynchronous inputs at 909 ps, one ``clk``
period. The bound and the hold false path on ``rst_n`` apply in ``func``
only. In ``shift`` the tester drives ``rst_n`` in step with the shift clock,
and ``test_mode`` takes it straight to the reset, so it is timed as a scan
input is, with 500 ps outside and its hold check. The scan ports keep the
500 ps of the 1.0 GHz release.

Implementation
--------------

The flow repairs timing against the grade's period after the clock tree, at
global routing and on the extracted routes, as at 1.0 GHz. It sizes cells and
moves the critical cones to SLVT, within the share of 25%. ``res_ready`` is
closed in implementation alone, because the interface fixes where issue
resumes and where the streams stop with the result queue full. Its cone of
nine or ten cells goes to SLVT and larger cells, and the ``res_data`` flops
already lie within 12 um of the south edge.

Power rises with the clock. The workload runs at 0.909 ns for the power
figure, and the cells and the Liberty part of the macros scale with
frequency, while the stated 28 mW of the macros does not.

Figures
-------

The main figures of the grade are given in the following table, from its
whole sign-off at commit 05d300c (run record "Closure of the 1.1 GHz grade").

===================================  ==================  =========  =======================
Figure                               Value               Limit      Status
===================================  ==================  =========  =======================
Core clock ``clk``                   1.1 GHz (909 ps)    909 ps     met at SS (+23.0 ps)
Hold at FF                           +8.8 ps             0          met
Placed standard cells                50,341              50,000     measured
Die outline, pins and pin order      those of 1.0                   frozen check passes
SLVT share of cells                  6.1%                25%        measured
Power, TT, workload at 909 ps        82.9 mW                        estimate (macro power)
Static drop per rail, TT             1.79% (VDD)         2%         measured
Cycles per CTU, sustained            8,642               16,000     measured
Last read to selector                16 + 1 cycles       22 cycles  measured
===================================  ==================  =========  =======================

Release 1.3: candidate count and revision
=========================================

Change
------

Release 1.3 changes the function of the 1.0 GHz block in two fields, as given
in the following table. Nothing else changes: ports, pins, clocks, modes,
macros, outline, M7 bands, ``LATENCY`` (16) and the result timing are those of
1.0, and every limit of the specification still applies. The 1.1 GHz grade
keeps release 1.2's function.

=====================  =================  ==========================================
Field                  Releases 1.0-1.2   Release 1.3
=====================  =================  ==========================================
Result bits 63:61      0                  ``ncand`` - 1 of the CU's header (0 to 7)
CONFIG bits 11:8       0                  REVISION, the constant 1
=====================  =================  ==========================================

With the count in every result the mode-decision stage can tell a
one-candidate CU from a second best of cost 7FFFFF, and check each result
against its command without a header queue of its own. REVISION lets
software tell the changed block from the released one. The count travels
with the CU's header through the existing result queue, so the result still
leaves three cycles after the last cost of its CU.

RTL
---

``sgpm_select`` gains an array of eight 3-bit counts beside the header
entries, written at ``rh_push`` on the ungated ``clk`` like them, and
``result_word`` places the entry's count at bits 63:61. The header type is not
widened, because its flops are named by flat bit index, and a wider entry
would rename 63 of the 72 header flops. The CONFIG read of ``sgpm_regs``
gains the constant. The change is 24 count flops, the three existing
``res_data`` flops of bits 63:61 with a new data input, the two 8:1
selections of the count ahead of the late ``res_ready`` choice, and one term
of the read multiplexer ahead of ``ahb_hrdata[8]``.

The 1.0 RTL, testbench, cases, constraints and scripts are not edited. The
release is a set of patches in ``eco/r13`` on a copy of the sources, built by
``make eco-r13`` into ``build/eco_r13``.

ECO method
----------

The change is made on the routed 1.0 database with release 1.1's
constraints, since no tool computes a functional patch. The patched RTL is
synthesised with the script and constraints of 1.0, and every compare point
of the two netlists whose function differs is found by simulation of the
inputs of every register and every output port. Registers common to both
netlists must keep their names, and no released register may go. The fan-in
cones of the differing points are copied into the database, and each net of
a cone whose function already exists in the database is taken from there
instead of being copied. The handshake, ``out_load`` and the read-pointer
decodes of the result queue are reused in this way, so the late ``res_ready``
path gains loads but no logic. The 1.0 gates left without a load are swept.

The new cells are legalised into free sites beside the result queue with
every start cell locked, and the fill cells under them are taken out. Each
count flop takes the clock net of its own entry's header flops, found by
name, and not the gated entry clock of the ranked flops beside it. The new
flops are spread over the ``clk`` chains so that all 15 stay within one flop
of each other. Setup is repaired on the new cells with every start cell and
net held, and hold on the new links is padded with delay cells to the flow's
10 ps target. Only the nets whose pins changed are rerouted. Fill, GDS and
the views come from the flow's own final stages.

Figures
-------

The main figures of release 1.3 are given in the following table, from its
whole sign-off at commit b02fcce with the fixes of run record "The
functional ECO of release 1.3", against the 1.0 layout under release 1.1's
constraints.

===================================  ==================  =================  =========
Figure                               Release 1.3         1.0 layout         Limit
===================================  ==================  =================  =========
Compare points that differ           4, and 24 new                          
                                     registers
Cells added / removed                111 / 4                                150 / 4
Cells resized / moved                0 / 0                                  0 / 0
Nets rerouted                        197                                    250
Setup at SS, func                    +33.4 ps            +33.4 ps           0
Port input at SS (``res_ready``)     +68.2 ps            +73.8 ps           0
Hold at FF                           +9.0 ps             +9.0 ps            0
Placed standard cells                49,773              49,666             50,000
Power, TT, workload                  77.42 mW            77.43 mW           estimate
Static drop per rail, TT             1.50% (VDD)         1.50% (VDD)        2%
Scan chains on ``clk``               814 to 815          812 to 813         one apart
===================================  ==================  =================  =========

The limits of the first rows are the ECO's own goals in its sign-off
configuration, set from the estimate of the change above.

Release 1.4: a new base with spare cells
========================================

Change
------

Release 1.4 is a new base-layer revision of the block, laid out afresh from
synthesis. It has release 1.3's function, one layout closed at 0.909 ns so
that the same die serves the 1.1 GHz and the 1.0 GHz grades, and what a
metal-only change after tape-out needs: islands of spare cells over the core
and a REVISION field set by tie cells. Ports, pins, pin order, outline
(254.016 x 181.44 um), the macros and their places, the M7 bands, the power
grid, the modes, ``LANES`` 16, ``LATENCY`` (16) and the 22-cycle bound are
those of 1.0, so its abstract takes the place of every earlier release.

=====================  =================  =========  ===========================================
Field                  Releases 1.0-1.2   1.3        Release 1.4
=====================  =================  =========  ===========================================
Result bits 63:61      0                  ``ncand``  ``ncand`` - 1, as in 1.3
                                          - 1
CONFIG bits 11:8       0                  1 (RTL     2, from tie cells that a metal change can
                                          constant)  rewire
Spare cells            none               none       41 islands of 13 cells
=====================  =================  =========  ===========================================

The 1.0 sources, bench, cases, constraints, flow results and views are not
edited, and neither is release 1.3. Release 1.4 is a set of patches in
``r14/`` on a copy of the sources: release 1.3's RTL, model, cases and bench
patches first, then its own. ``make r14`` builds it into ``build/r14``.

Spare-cell islands
------------------

An island is one instance of ``sgpm_spare``. It holds 13 cells of the kit,
each instantiated by name, as given in the following table.

==================  =====  ========================================================
Cell                Count  Use in a later metal-only change
==================  =====  ========================================================
TIELOx1             1      drives every input of the island while the cells are unused
DFFHQNx1            2      register; swapped for SDFHx1 by the flow and put on a chain
INVx1               2      inversion, and the true output of a flop, which has only QN
BUFx2               2      buffering and hold delay
NAND2x1             2      two-input logic
NOR2x1              1      two-input logic
AOI22x1             1      AND-OR term of a multiplexer
OAI22x1             1      OR-AND term
XOR2x1              1      compare and parity
==================  =====  ========================================================

All are LVT, like the flops, and none is an xp size, which the flow never
uses. Every input of an island is on the island's own TIELO net, so that an
unused island draws no switching power and a change uses a cell by moving
only its input and output nets. The two flops of an island are sinks of the
ungated ``clk``; the two islands of the register block take ``hclk``. A flop
is put on a scan chain by the flow like any other, so that using it changes
only its D and Q nets.

There are 41 islands, 533 cells, about 1% of the placed cells:

- 31 on an even grid over the core, 7 columns by 5 rows at 35.67 x 35.42 um
  pitch with each point at the centre of its grid cell, so that no place in
  the core is more than 25.1 um from a grid point. A point that falls on a
  macro moves to the nearest edge of the macro inside the core, 2.08 um past
  it, and is dropped where another island's place is then within half a
  pitch (17.5 um). Of the six points on the outer macro columns, the two on
  their upper rows move above the macros and four are dropped beside the gap
  islands;
- one in each prediction group's channel and one in each gap between its
  macro rows, below each macro column, which the grid misses (six);
- one in the command unit, two in the register block (on ``hclk``) and one in
  the result queue, where a small change is likeliest, each at the centre of
  its unit's cells after global placement.

The grid, channel and gap islands are instances ``g_spare[0]`` to
``g_spare[36]`` of the top, and the unit islands are ``u_cmd.u_spare``,
``u_regs.g_spare[0].u_spare``, ``u_regs.g_spare[1].u_spare`` and
``u_select.u_spare``. A layout stage after global placement finds them by
name, works out the places from the core and the macros of the database,
and fails unless there is one island for each place. The scan stitch stage's
sweep of unloaded single-input cells, and the floorplan check's count of
buffers that drive nothing, pass over the island instances by name. Synthesis
keeps every island cell and each island's tie net by instance, since it
removes a register that can load only one constant even in a kept module.
The spare flops make the ``clk`` chains about five flops longer, and the
chains stay within one flop of each other.

Revision from tie cells
-----------------------

``sgpm_rev_id`` drives each of the four REVISION bits from a TIEHIx1 and a
TIELOx1 placed side by side, with the bit's net on one of them: at REVISION 2
bit 9 is on its TIEHI and bits 8, 10 and 11 are on their TIELO. Synthesis
would pass the tie cells' constants into the read multiplexer even with the
cells kept, and leave the ties driving nothing, so the four nets between the
ties and the multiplexer are kept as well as the cells. A netlist query on
the synthesized and on the final netlist fails unless the cone of each of
``ahb_hrdata[11:8]`` reads its own tie net. A later revision is set by a
metal-only change that moves a bit's net from one tie of its pair to the
other, which both lie beside it; no base layer changes.

Layout
------

The layout runs from synthesis at 0.909 ns with the 1.1 GHz grade's
constraints, on the frozen outline, which is taken as given rather than
derived from the new cell area, and with 1.0's macro and pin placement. Release
1.1's constraints at 1.0 ns are applied early on the placed database as well,
because they bound ``rst_n`` in shift, which the grade's do not. The one
database is signed off twice: at 1.1 GHz with the grade's limits and
constraints, and at 1.0 GHz with the 1.0 limits and release 1.1's
constraints, each with power and drop at its own clock. One set of views
serves both.

Figures
-------

The main figures of release 1.4 are given in the following table, from the
whole sign-offs of both configurations in the clean run of commit 5a733bd,
beside release 1.2 at 0.909 ns and release 1.3 at 1.0 ns from the same run.

===================================  ==============  ==============  ==============  ==============
Figure                               Release 1.2     1.4 at 1.1 GHz  Release 1.3     1.4 at 1.0 GHz
===================================  ==============  ==============  ==============  ==============
Setup at SS, func                    +23.0 ps        +20.9 ps        +33.4 ps        +111.9 ps
Hold at FF                           +8.8 ps         +10.2 ps        +9.0 ps         +10.2 ps
Port input at SS (``res_ready``)     +31.7 ps        +20.9 ps        +68.2 ps        +111.9 ps
Power, TT, workload                  82.9 mW         82.9 mW         77.42 mW        78.06 mW
Static drop VDD / VSS, TT            1.79 / 1.35%    1.65 / 1.36%    1.50 / 1.26%    1.51 / 1.26%
Placed standard cells                50,341          51,922          49,773          51,922
Scan chains on ``clk``               812 to 813      819 to 820      814 to 815      819 to 820
===================================  ==============  ==============  ==============  ==============

The spare cells are 533 of the placed cells (1.0%), in 41 islands, and no
standard cell lies more than 26.0 um from an island centre. Utilisation at
the floorplan is 45.98% on the frozen outline.

Release 1.5: a metal-only change on the 1.4 base
================================================

Change
------

Release 1.5 is made on the 1.4 layout as it would be made after tape-out of
1.4. No cell is added, removed, resized or moved and the filler cells stay,
so only metal and via masks change. It adds one status bit, so that firmware
that polls STATUS sees a pending error without a second read, and it raises
REVISION to 3 by moving one tie connection. Nothing in the ``clk`` domain
changes, and no register is added. Ports, pins, outline, macros, modes,
``LATENCY`` and the 22-cycle bound are those of 1.4.

=====================  ===================  ==============================================
Field                  Release 1.4          Release 1.5
=====================  ===================  ==============================================
STATUS bit 4           0                    ERROR_ANY, 1 while any ERROR bit is 1
CONFIG bits 11:8       2 (bit 9 on TIEHI)   3 (bits 8 and 9 on TIEHI)
Cells                  51,922 placed        the same cells in the same places, fill too
=====================  ===================  ==============================================

The new term is ``ahb_hrdata[4] |= data_read & (data_word == STATUS) &
|error`` on ``hclk``. It reads the ERROR flops at the read, as the rest of the
read data does, so ERROR_ANY is 1 in the same read as a set ERROR bit. The
1.0 to 1.4 sources, scripts and views are not edited. Release 1.5 is a set of
patches in ``eco/r15/`` applied to a copy of the sources after release 1.4's
patches, and ``make r15`` builds it into ``build/r15``. Resynthesis of the
patched RTL gives the netlist that the equivalence check compares with the
layout; it is not laid out.

Metal-only method
-----------------

The change starts from the 1.4 layout as released and not from whatever
``build/r14`` holds. The stage first compares the 1.4 final DEF, netlist and
GDS with the digests of the 1.4 release run, committed in ``eco/r15/``, and
stops on any difference. The GDS digest leaves out the dates of the stream,
which are the only bytes that differ between two builds. A later edit of a
shared flow script or another thread count therefore cannot move the base
under the change.

The gates come from the two register-block islands on ``hclk``
(``u_regs.g_spare[0]`` and ``[1]``). A hand-written edit list takes each
spare cell pin used off its island TIELO and puts it on a named net. ASAP7
flops have QN only, so the ERROR bits are read inverted, and the OR of five
ERROR bits is the NAND of their QN. The STATUS decode is an existing net of
the base, found by Liberty simulation of the 1.4 netlist and proved to equal
``data_word == STATUS`` over all 1024 values of its ten inputs. The cells used
are given in the following table.

=========================  =========  ============================================================
Cell                       Island     Function
=========================  =========  ============================================================
``u_nand2_0``              0          error[0] | error[1], from the QN of both flops
``u_nand2_1``              0          error[2] | error[3]
``u_nor2_0``               0          error[3:0] == 0
``u_inv_0``                0          data_word != STATUS, from the decode net of the base
``u_aoi22_0``              0          (data_word == STATUS) & ERROR_ANY, with error[4]'s QN
``u_aoi22_0``              1          NOR of the read multiplexer's bit 4 and the term above with
                                      ``data_read``
``u_inv_0``                1          bit 4 of the read data, into the port buffer of
                                      ``ahb_hrdata[4]``
=========================  =========  ============================================================

REVISION bit 8 moves from its TIELO to the TIEHI beside it, and the two ties
swap nets, so that the TIELO keeps the unloaded net that the TIEHI had. Seven
of the 533 island cells are used and 526 stay free. The seven unloaded nets of
the spare outputs used are removed, and seven named nets take their place.

The island cells, their tie nets, the REVISION ties and their nets carry
``dont_touch`` in the 1.4 database, which stops any pin edit. The stage clears
it on exactly the cells and nets of the edit list, makes the edits, and sets it
again before the database is saved. It then checks that the same cells and
nets carry it as in the base, and that every free island gate and tie still
does.

Only the edited nets are routed. Every net whose pins changed loses its wire
and is routed again in full. In a scratch session read from the edited DEF,
every other net is made special, with its shapes as special wires, so that the
router neither moves nor reroutes it. The spare outputs and the unused TIEHI
had no routed net in 1.4, so other wires may lie over their pins. Before
routing, each pin of an edited net is checked for a free landing, an M2 track
across its M1 shape where a V1 via and its pads keep their spacing to every
other net. Where a pin has none, the held nets on the landing with the fewest
are released and routed again. The scratch routes are then written into the
edited database net by net, followed by the antenna and placement checks, a
check of the routes against the rules, the final netlist, the GDS and the
views, as in the flow. No repair runs: a slew, capacitance or hold miss is to
be mended by another choice of spare cell or by routing alone, and a change
that cannot close without a new cell is not made.

What may change and what may not is given in the following table.

==========================================  ==================================================
Object                                      Release 1.5 against 1.4
==========================================  ==================================================
Cells, places, orientations, fill           unchanged
Layers below M1                             unchanged
Ports, pin shapes, pin order, outline       unchanged
Clock tree cells, places and sinks          unchanged
Wiring of nets whose pins do not change     unchanged, held by the router
Supply wiring, M8 and M9                    unchanged
Wiring of the edited nets, M1 to M7         routed again
Pins of the edit list                       moved between nets
==========================================  ==================================================

A Liberty simulation compares the edited netlist with the resynthesised one on
``ahb_hrdata[31:0]``, every other output and every register's next state, with
``scan_en`` at 0. Random vectors rarely reach the STATUS decode together with a
single ERROR bit, so each compare point whose cone has 20 inputs or fewer is
also simulated over all the values of those inputs.

Mask list
---------

The hand-off lists each GDS layer of 1.5 against 1.4 as same or changed. The
layers below M1 (well, fins, gate, gate cut, active, implants, local
interconnect, V0 and the threshold layers) must read same. M1 counts as a
metal mask that the change may remake, with V1 and above, because a new pin
access adds a V1 landing pad on M1 that the cell's pin shape may not cover.

Figures
-------

The main figures of release 1.5 are given in the following table, from the
whole sign-offs of both configurations on the build of commit 8b12300 (run
record "The metal-only change of release 1.5"), beside the release runs of
1.4.

===================================  ==============  ==============  ==============  ==============
Figure                               1.4 at 1.1 GHz  1.5 at 1.1 GHz  1.4 at 1.0 GHz  1.5 at 1.0 GHz
===================================  ==============  ==============  ==============  ==============
Setup at SS, func                    +20.9 ps        +19.8 ps        +111.9 ps       +110.8 ps
Hold at FF                           +10.2 ps        +9.6 ps         +10.2 ps        +9.6 ps
``ahb_hrdata[4]`` setup at SS        +580.9 ps       +544.0 ps       +580.9 ps       +544.0 ps
``ahb_hrdata[4]`` hold at FF         +80.8 ps        +75.0 ps        +80.8 ps        +75.0 ps
Power, TT, workload                  82.87 mW        82.87 mW        78.06 mW        78.06 mW
Static drop VDD / VSS, TT            1.65 / 1.36%    1.65 / 1.36%    1.51 / 1.26%    1.51 / 1.26%
Cells added, removed, resized, moved                 0, 0, 0, 0                      0, 0, 0, 0
Nets routed again                                    18                              18
===================================  ==============  ==============  ==============  ==============

The worst setup and hold slacks are port paths of ``clk``, whose budgets
count from the register nearest the mean clock arrival. That register changed
with a shift of the mean by 0.001 ps, and the port paths moved by about 1 ps.
No path inside the ``clk`` domain changed. The change remakes the masks of
V1, M2 to V5 and M6; the layers below M1, M1 itself and M7 to M9 are the same
as in 1.4. Seven of the 533 spare cells are used and 526 remain.

Release 2.0: a compact derivative
=================================

Part
----

Release 2.0 is a derivative of the block for the encoder core's smaller
slot, at most 224.5 x 160.4 um. It has the function of release 1.5, with
ERROR_ANY, ``LANES`` 16, the ten macros, both modes, the port budgets, the
22-cycle bound, full scan on 16 chains, clock gating and the 41 spare-cell
islands, and REVISION 4. It is a new part with its own LEF, floorplan and
power grid, laid out afresh from the RTL and closed at 0.909 ns. One database
serves the 1.1 GHz and the 1.0 GHz grades. Only the order of the pins along
each edge is kept from 1.0; their positions follow the new edges.

====================  ===============================  ==================================
Item                  Release 1.5                      Release 2.0
====================  ===============================  ==================================
Die                   254.016 x 181.44 um, 46,089 um2  223.776 x 159.84 um, 35,768 um2
Core                  249.696 x 177.12 um              219.456 x 155.52 um (72 x 2.16 um)
Starting utilization  45.98%                           59.64%
CONFIG                0x00000310 (REVISION 3)          0x00000410 (REVISION 4)
M7 bands              42.336 um at each side           37.296 um at each side
Island pitch          35.67 x 35.42 um (7 x 5)         27.43 x 25.92 um (8 x 6)
====================  ===============================  ==================================

The sources of 1.0 to 1.5 are not edited. Release 2.0 is a set of patches in
``compact/`` applied to a copy of the sources after release 1.5's patches:
REVISION 4 in the RTL (bit 2 of ``sgpm_rev_id``, CONFIG bit 10, on its
TIEHI), in the model and in the testbench, and the derivative's flow settings.
``make compact`` builds it into ``build/compact``.

Outline
-------

The outline follows the flow's rule for 1.0: die 1.4 times as wide as high,
core 2.16 um inside, core height a multiple of eight rows (2.16 um), at a
starting utilization of 60% counted as standard cells plus macros over the
core area. The scan-inserted netlist holds 7,345.4 um2 of cells at the
floorplan and the macros 13,010.6 um2::

    core area = (7,345.4 + 13,010.6) / 0.60 = 33,927 um2
    core      = 219.456 x 155.52 um (72 steps of 2.16 um, width on the
                0.432 um grid)
    die       = 223.776 x 159.84 um, 35,768.4 um2, 59.64%

The die lies inside the slot (219.8 to 224.5 um wide, 157.0 to 160.4 um
high, at most 36,000 um2). The same outline holds for anything from about
7,190 to 7,750 um2 of cells at the floorplan.

Floorplan
---------

The eight RAMs fit only as two rows of four columns: three rows need
170.64 um of height and one row 266 um of width. Each prediction set keeps
1.0's 2 x 2 group, whose columns face a 21.6 um channel with their pins on M4
(west column mirrored), with the rows of a group 15.12 um apart. With the
outer columns flush with the core's west and east edges, under the M7 bands,
the groups leave a central column of 43.23 um and a full-width strip of
46.8 um. The regfiles cannot stand above a RAM column, since that stack needs
156.3 um of the 155.52 um core, so they move to the north end of the central
column and the ``nbr_*`` pins follow them.

Two arrangements were compared through global routing, with the same
netlist, grid and flow: the groups flush with the south edge and the strip
along the north (``south_groups``), and the groups flush with the north edge
and the strip along the south (``north_groups``), whose regfiles abut the
inner RAM columns' pinless edges between the groups' upper rows. The figures
are given in the following table, from ``make compact-trial`` for each
(timing in func at SS after placement, and at global route before the
router's repair; wire length as half perimeter after placement and as guide
length after global routing).

========================================  ========================  =======================
Figure                                    ``south_groups``          ``north_groups``
========================================  ========================  =======================
Setup after placement, reg to reg         +3.2 ps                   -10.5 ps
Setup after placement, output             +12.5 ps                  -39.5 ps (``scan_out``)
Setup after placement, input              +13.7 ps (``res_ready``)  +24.4 ps
Setup / hold after the clock tree         +23.6 / +12.0 ps          +8.9 / +12.0 ps
Setup / hold at global route, unrepaired  +12.6 / +0.8 ps           -12.1 / -10.7 ps
Edges over capacity at global route       0                         1
Die above 100% of routable capacity       1.5%                      2.1%
Hadamard nets (528), placed / routed      4,630 / 10,176 um         4,166 / 9,682 um
Transpose nets (1,810), placed / routed   6,745 / 21,386 um         6,191 / 21,077 um
RAM read nets (2,048), placed / routed    52,586 / 70,837 um        42,357 / 58,698 um
Group read registers (640)                15,746 / 22,549 um        16,378 / 23,294 um
Bank read buses (320), placed / routed    2,779 / 8,277 um          1,929 / 7,276 um
Floorplan drop VDD, unchanged grid        9.43 mV                   12.99 mV (over target)
========================================  ========================  =======================

The north arrangement has shorter RAM read wires, since its RAMs lie nearer
the central logic, but its strip along the south holds the SATD engine away
from the prediction buffer's write side, and it misses setup and hold before
repair. Its outer RAMs under the east band also read the highest drop. The
south arrangement is taken. Its pictures are ``doc/floorplan_compact_south.png``
and ``doc/floorplan_compact_north.png``.

The macro places are given in the following table (lower left corner after
orientation, um).

=====================================  =======  =======  ======
Macro                                  x        y        Orient
=====================================  =======  =======  ======
Set 0 RAM 0 (``g_set[0].g_macro[0]``)  2.160    64.080   MY
Set 0 RAM 1                            57.024   64.080   R0
Set 0 RAM 2                            2.160    2.160    MY
Set 0 RAM 3                            57.024   2.160    R0
Set 1 RAM 0                            133.502  64.080   MY
Set 1 RAM 1                            188.366  64.080   R0
Set 1 RAM 2                            133.502  2.160    MY
Set 1 RAM 3                            188.366  2.160    R0
Regfile, high samples                  91.368   124.080  MY
Regfile, low samples                   114.804  124.080  MY
=====================================  =======  =======  ======

The regfiles stand 15.076 um apart on the 0.108 um grid of 1.0's places,
both with their pins east. The floorplan script finds each macro by its
master and its place in the hierarchy.

Pins
----

Every port keeps its edge, its layer (M5 on the north and south edges, M4 on
the west and east) and its place in the order along the edge. The stretches
are given in the following table, in um from the die's south-west corner.

================================  =====  ====  ================
Ports                             Edge   Pins  Stretch
================================  =====  ====  ================
``nbr_*``                         north  82    39.80 to 122.65
``org_*``                         north  162   123.37 to 184.28
``cmd_*``                         west   66    113.20 to 155.34
``ahb_*``, ``hclk``, ``hresetn``  south  88    39.52 to 76.09
``res_*``, ``clk``, ``rst_n``     south  68    78.83 to 144.97
``scan_*``, ``test_mode``         east   34    113.53 to 155.05
================================  =====  ====  ================

The ``nbr_*`` pins run from the west band to the east edge of the second
regfile, and the ``org_*`` pins from there to the east band. The command and
scan pins enter above the groups, since the RAMs fill the lower 108.72 um of
the west and east edges. The single pins (``clk``, ``hclk``) stand in the
middle of their stretch, as in 1.0.

M7 bands
--------

Each band is one sixth of the die width, 37.296 um, at the west and the east
edge (x 0 to 37.296 um and 186.480 to 223.776 um). The outer RAM columns
(2.16 to 35.41 um and 188.37 to 221.62 um) lie under them, and no shape of
the block uses M7 there.

Power grid
----------

The grid keeps the layer plan of section "Power grid": M1 and M2 rails, M5
straps at 5.4 um over the rows, M6 at 5.4 um, M7 at 10.8 um outside the
bands, and the M8 and M9 mesh with the supply pins on M9. The regfiles keep
their own M5 straps at 1.08 um. Over the outer RAM columns, which the bands
cover, the RAMs are fed sideways on M6, and each gap between two regular M6
straps there holds six wide band straps (three of each net) in place of four
wide and three narrow ones.

The drop is checked before placement with the whole workload power of
release 1.4 at 0.909 ns (82.87 mW), by ``make compact-floorplan-drop``: each
instance's power from the 1.4 sign-off (``compact/power_r14.tsv.gz``), the
standard cells spread evenly over the free rows, the power of 1.4 instances
that the new netlist lacks (clock tree, repair and hold buffers) spread by
area, the macros with their Liberty power and the stated power, at TT
(0.7 V) with the sign-off's supply points. The same method on the 1.4
floorplan read 9.49 mV on VDD where the 1.4 sign-off read 11.53 mV, so the
target is 14 mV / 1.215 = 11.52 mV. The figures are given in the following
table.

==================================  ================  ================  ===================
Grid and floorplan                  This method, VDD  This method, VSS  1.0 method (macros)
==================================  ================  ================  ===================
1.4 grid, ``north_groups``          12.99 mV (fail)   10.82 mV          6.72 mV (pass)
1.4 grid, ``south_groups``          9.43 mV           9.26 mV           4.83 mV (pass)
Release 2.0 grid, ``south_groups``  8.37 mV           8.10 mV           4.04 mV (pass)
==================================  ================  ================  ===================

The 1.0 method counts the stated macro power alone and passes every case,
including the one that this method fails. Closer M5 straps (4.32 and
3.24 um) lowered the north arrangement's drop by 0.4 and 1.2 mV, and the
band straps by 1.7 mV, at no cost to the M5 signal tracks, so only the band
straps changed. The sign-off's drop at both grades judges the grid, at most
2% per rail.

Clock tree
----------

The ``clk`` tree starts at the pin on the south edge at x = 111.37 um. It is
built on M5 and above with BUFx12f buffers and a BUFx16f root, balances every
register within 30 ps, and takes the RAM and regfile clock pins from a point
three levels above the registers, so that the macros see the clock earlier
and their 50 ps input hold is covered without hold buffers. The ``hclk``
tree stays in the south-west, under the ``ahb_*`` pins.

Spare islands and REVISION
--------------------------

The 41 islands keep their RTL and are placed by release 1.4's rule on the new
outline. The grid takes whole pitches of 25.9 um across the core, which gives
8 x 6 cells of 27.43 x 25.92 um. Of its 48 points, 16 that fall on a macro
are dropped, one moves off a macro, and the grid point nearest another place
is dropped, since the grid then gives one place more than the 31 grid
islands. A pitch of 29.5 um would give 7 x 5 cells and only 27 places,
because more points fall on the macros of the smaller core. Two islands sit
in the channels and four in the gaps between macro rows, and the unit
islands stay in the command unit, the register block (two, on ``hclk``) and
the result queue. REVISION 4 has bit 2 (CONFIG bit 10) on its TIEHI and the
others on their TIELO.

Figures
-------

The main figures of release 2.0 are given in the following table, from the
whole sign-offs of both configurations with ``--record`` (run record
"Sign-off of release 2.0"), beside the release runs of 1.5.

===================================  ==============  ==============  ==============  ==============
Figure                               1.5 at 1.1 GHz  2.0 at 1.1 GHz  1.5 at 1.0 GHz  2.0 at 1.0 GHz
===================================  ==============  ==============  ==============  ==============
Setup at SS, func                    +19.8 ps        +15.5 ps        +110.8 ps       +106.5 ps
Setup at SS, shift                   +731.0 ps       +709.9 ps       +192.7 ps       +180.7 ps
Hold at FF                           +9.6 ps         +10.3 ps        +9.6 ps         +10.3 ps
Power, TT, workload                  82.87 mW        83.45 mW        78.06 mW        78.59 mW
Static drop VDD / VSS, TT            1.65 / 1.36%    1.43 / 1.15%    1.51 / 1.26%    1.31 / 1.05%
Placed standard cells                51,922          52,122          51,922          52,122
Cell area                            8,413.7 um2     8,447.8 um2     8,413.7 um2     8,447.8 um2
===================================  ==============  ==============  ==============  ==============

The utilization is 59.64% at the floorplan and 62.9% after routing. The
routed wire is 436,302 um, 40.7% of it on M5 to M7, and global routing ended
with no gcell edge over its adjusted capacity. The ``clk`` tree has an
insertion of 271.3 ps at SS and a skew of 22.0 ps, 11.2 ps at the port
registers. SLVT cells are 6.1% of the total, and no standard cell lies more
than 20.4 um from an island centre.

Release 2.1: power recovery on the compact derivative
=====================================================

Part
----

Release 2.1 is release 2.0 with less power in the same slot. The encoder
core's budget is set by eight engines at once, so the cells' power on the
sustained workload must fall by 12%. The function is release 1.5's with
REVISION 5, and the die, rows, pin places, M7 bands, macro places, power grid
and island rule are those of release 2.0. The RTL gains register clock gates,
and the layout is 2.0's flow on the new netlist, closed at 0.909 ns and signed
off on one database at 1.1 GHz and at 1.0 GHz.

=========================  =====================================  ======================================
Item                       Release 2.0                            Release 2.1
=========================  =====================================  ======================================
Function                   1.5's, REVISION 4 (CONFIG 0x00000410)  1.5's, REVISION 5 (CONFIG 0x00000510)
Outline, pins, bands       223.776 x 159.84 um, derived           the same, set and frozen
Cells' power at 0.909 ns   18.539 mW (measured)                   at most 16.3 mW
Cells' power at 1.0 ns     16.883 mW (measured)                   at most 15.0 mW
Register clock gates       76                                     90
Macros' Liberty part       36.91 mW at 0.909 ns, ungated          reported apart, as an estimate
=========================  =====================================  ======================================

The cells' power is the sign-off's ``clock_power_mw + sequential_power_mw +
combinational_power_mw`` (goal ``cell_power_mw``). It leaves out the macros'
Liberty part, which the kit charges on every clock edge whatever the enables
do, and the stated 28 mW. The limits of 16.3 and 15.0 mW were set from an
estimate of 18.5 and 17.0 mW. The measured 2.0 figures make them 12.1% and
11.2% below release 2.0, so a saving of 2.24 mW at 0.909 ns and 1.88 mW at
1.0 ns is needed.

The sources of 1.0 to 2.0 are not edited. Release 2.1 is a set of patches in
``lowpower/`` applied after release 2.0's to a copy of the sources, and
``make lowpower`` builds it into ``build/lowpower``.

Breakdown of release 2.0
------------------------

``make lowpower-breakdown`` divides 2.0's sign-off power by cell class and by
unit (``lowpower/breakdown.py``, table ``lowpower/breakdown_2.0.rst``). The
figures of this section are those of release 2.0 as released, from which the
levers were chosen. The table as committed is that of 2.0's flow with the
mended predictor (section "Predictor mend"): 18.742 and 17.071 mW of cells'
power, over a workload of 17,426 cycles, and its open shares are those that
the gate activity check expects. A
cell without a unit in its name takes the units of the flops in its fan-in,
and a clock buffer those of the flops below it. The classes at 0.909 ns are
given in the following table.

================================  ======  ========
Class                              Cells  mW
================================  ======  ========
Flops on an ungated clock          1,672  2.233
Flops behind a clock gate         10,696  6.839
Clock gates                           76  0.092
Clock-tree buffers, ungated          155  2.282
Clock-tree buffers, gated            487  2.311
Other buffers                     10,330  0.875
Logic and inverters               28,706  3.908
Cells' power                      52,130  18.539
================================  ======  ========

Of the flops on the ungated ``clk``, 1,595 draw 2.185 mW, about 1.33 uW each,
and the 77 on ``hclk`` draw 0.049 mW. A flop behind a closed gate draws 0.01
to 0.06 uW. The ungated ``clk`` flops lie in ``u_cmd`` (0.527 mW),
``u_nbr_store`` (0.471), ``u_select`` (0.315), ``u_pred`` (0.230),
``u_satd`` (0.146), ``u_latency_check`` (0.138), ``u_status_xfer``
(0.127) and the spare islands (0.110). ``u_blend`` is gated already (452 of
457 flops) and its gates are open in 70% of the workload's cycles. The
ungated part of the tree holds 155 buffers, not the 117 first counted, and
draws 2.28 mW of a 4.68 mW tree. The table also gives each ungated register
with the share of the 17,714 workload cycles in which it changes.

Levers
------

Each lever's saving at 0.909 ns was estimated from the breakdown before the
layout, as given in the following table. The 12% is claimed without lever 5.

===  ==============================================  ==================
No.  Lever                                           Expected saving
===  ==============================================  ==================
1    Register clock gates, 14 gates, 1,052 flops     1.27 mW
2    Leaf buffers stopped by the new gates           0.35 to 0.6 mW
3    Clock buffers sized to their loads              0.4 to 0.6 mW
4    Cells sized down on slack                       up to 0.2 mW
5    Macro clock gates                               reported apart
===  ==============================================  ==================

Lever 1 is each group's flop power times the share of cycles in which its
gate stays shut, less the gate's own clock pin. The gates and their expected
open shares (``lowpower/gates.tsv``) are given in the following table.

===================================  ===============================================  =====  =====
Gate                                 Enable                                           Flops  Open
===================================  ===============================================  =====  =====
``u_cmd.u_desc_gate``                ``take_header | take_cand0 | take_cand1``        263    3.0%
``u_nbr_store.u_out_gate``           ``read_pending | out_pop``                       240    8.2%
``u_status_xfer.u_count_gate``       ``count_step | core_rst``                        33     1.1%
``u_status_xfer.u_snap_gate``        ``snap_load``                                    45     6.0%
``u_latency_check.u_stamp_gate``     ``last_read``                                    64     7.8%
``u_latency_check.u_measured_gate``  ``cost_valid && pending``                        8      7.8%
``u_latency_check.u_max_gate``       ``measured_valid | core_rst``                    8      7.9%
``u_select.u_rank_gate``             ``cost_valid``                                   53     7.8%
``u_select.u_header_gate``           ``rh_push``                                      96     1.0%
``u_select.u_res_gate``              ``complete[head_ptr] | complete[head_ptr + 1]``  64     2.0%
``u_pred.u_gate_angle``              ``load_angle_now | strip_end``                   80     6.2%
``u_pred.u_project.u_gate_step``     ``build_start | running``                        48     21.4%
``u_satd.u_total_gate``              ``pair_valid | core_rst``                        23     70.3%
``u_satd.u_cost_gate``               ``candidate_done``                               27     7.8%
===================================  ===============================================  =====  =====

Lever 2 follows from the tree's structure. A gate stands where the existing 76
stand, one level above a root buffer of its own and the leaf buffers of its
registers, so the leaves of about 1,050 flops (some 46 leaf buffers of 14.7 uW
at 23 sinks each) switch only while their gate is open. New root buffers
behind the 14 gates take back part of it.

Lever 3 lets the tree builder choose BUFx4f and BUFx6f as well as BUFx12f. A
BUFx12f that switches every cycle draws 6.4 uW of internal power before its
load, and most leaves drive 15 to 35 clock pins that a smaller cell drives
within the slew limit. The root stays a BUFx16f and the macro taps stay
BUFx12f.

Lever 4 recovers power on paths with slack after the repair at global route.
The router's repair already sizes every cell for area at the slack it aims
at, so little is expected.

Lever 5 puts a clock gate in place of each macro's tap buffer, opened by the
macro's access enable (the RAMs' ``ce_in``, the regfiles' read and write
enables), sized like the tap (ICGx4DC or larger) and placed by arrival time.
It is taken only on a database that meets the goal without it, and only if
macro-write hold at FF stays at least 10 ps and every macro gate's enable
meets setup at SS. Its saving on the macros' Liberty part rests on the kit's
abstract model and is reported apart.

Vt swaps and operand isolation are not levers, and the workload, its cycles
per CTU and the activity are 2.0's.

Gating rules
------------

Every flop is reset synchronously, since the kit's scan flops have no reset
pin. A gated register that has a reset is therefore enabled by its load
condition or ``core_rst``: ``u_status_xfer.cu_count`` and ``low_full``,
``u_satd.total`` and ``u_latency_check.latency_max``. The snapshot
registers of ``u_status_xfer`` (``snap_count``, ``snap_latency``,
``snap_error``), which a core reset must leave alone for the ``hclk`` side,
have no ``core_rst`` term.

No gate enable depends combinationally on a port input (``res_ready``,
``cmd_valid``, ``nbr_valid``, ``org_valid``). A gate's enable pin needs about
27 ps more setup than a flop's D pin and is clocked about 79 ps earlier, which
the ports' budgets cannot pay at 0.909 ns. ``u_select.res_data`` keeps its
enable multiplexer, which ``res_ready`` drives, behind a coarse gate that
opens while the head entry or the next is complete. Release 1.0's gate of the
original sample edge register (``u_org_queue.u_edge_gate``) takes
``org_valid`` and is kept as built, since its path has been signed off since
1.0.

The following stay on the ungated ``clk``:

* the synchronisers, ``u_core_reset`` and the spare flops, which must see
  every edge,
* free-running counters (``u_latency_check.now``),
* valid, pointer and count bits, each of which changes in most of its
  cycles or is a single flop,
* the port input registers ``u_nbr_store.in_data`` and the command skid
  buffer, which load on every free cycle so that the late ``nbr_valid`` and
  ``cmd_valid`` drive no enable,
* registers that change in more than half of the cycles (``u_satd.pair_sum``,
  ``u_pred.row_pos``), where a gate costs more than it saves.

Every new gate is opened by ``scan_en`` in shift, like the existing ones.

REVISION 5
----------

REVISION 5 has bits 0 and 2 (CONFIG bits 8 and 10) on the TIEHI of their
pairs and bits 1 and 3 on their TIELO. CONFIG reads 0x00000510.

Release 3.0: a derivative with deep memories
============================================

Part
----

Release 3.0 is a smaller engine for the encoder core's next product line, at
the same 4K30 rate, built with the kit's 256-word RAM. Its function is
release 2.1's, clock gates included, with the prediction buffer in two
``fakeram7_256x256`` macros, one per ping-pong set, ``LANES`` 8 and
REVISION 6. It is laid out afresh with its own outline, floorplan, power grid,
pin places and LEF, and signed off at 1.0 GHz with release 1.1's
constraints. The differences are given in the following table.

=====================  =======================================  =======================================
Item                   Release 2.1                              Release 3.0
=====================  =======================================  =======================================
Function               1.5's, 90 clock gates, REVISION 5        the same, REVISION 6, ``LANES`` 8
CONFIG                 0x00000510                               0x00000608
Prediction buffer      eight ``fakeram7_64x256``, 12,449 um2    two ``fakeram7_256x256``, 5,586 um2
Neighbour store        two ``fakeregfile_128x64``               the same
Macros                 ten, 13,011 um2                          four, 6,148 um2
Cycles per CTU         8,642 at 16 lanes                        about 13,700 at 8 lanes (limit 16,000)
Outline                2.0's, 223.776 x 159.84 um               derived at 46%, about 202 x 146 um
Grades                 1.1 GHz and 1.0 GHz                      1.0 GHz
=====================  =======================================  =======================================

The sources of 1.0 to 2.1 are not edited. Release 3.0 is a set of patches in
``deep/`` applied after release 2.1's to a copy of the sources, with the
project's own model of the 256-word RAM in ``deep/models``. ``make deep``
builds it into ``build/deep``. The limits are those of release 1.0 at
1.0 GHz, with a planned size of 48,000 cells and a 256x256 counted at 6 mW
for the drop (``signoff/sgpm_deep.limits.toml``).

Memory organisation
-------------------

Each set's RAM holds the four angle slots of one CU, as the four 64-word
macros of a set did. A word holds 16 ten-bit samples in bits 159:0, two rows
of eight samples of one 8x8 block, in the order of section 5. The address is
formed as follows::

    address[7:6] = angle slot (0 to 3)
    address[5:0] = word of the CU (0 to 3 at 8x8, 0 to 15 at 16x16,
                   0 to 63 at 32x32)

The macro has no write mask, so every write is a whole word and bits 255:160
are written as zero. They are never read. The predictor writes one word every
two cycles into the set it owns, through the write register in the channel,
as before. The wrapper ``sgpm_ram_256x256`` drives the chip enable on a read
or a write, the write enable on a write, and the write address in a write
cycle.

The kit's Verilog of the 256x256 has the pins of its LEF, but a write ORs the
new word into the stored one, which a buffer rewritten for every CU cannot
use. The project's behavioural model in ``deep/models`` replaces the word on a
write and leaves the read data unchanged in a write cycle, as the models of
the other two macros do.

Read schedule
-------------

The RAM is single-ported and gives one word per cycle, and a candidate word
needs two, operand A and operand B. The read issue therefore runs at 8 lanes,
one candidate word every two cycles, as 1.0's 8-lane build does. Operand A is
read in the issue cycle t and operand B in cycle t+1 from the same RAM. Each
set's channel holds a read register, which takes the RAM's word in the cycle
after each read, and an A-hold register, which keeps A for one cycle so that
A and B reach the group select register together in cycle t+3. A candidate
whose two slots are equal reads its word once: no read is made in t+1, and
the read register keeps the A word for operand B. The predictor's write
register and the read port never meet, since a set is written only while
the other set is read.

Stages
------

The operands reach the blend at issue + 4, one cycle later than in release
2.1, so ``PBUF_LATENCY`` is 4 and every unit that is aligned to it moves
with it:

* the blend's side band has four stages, and the weight input starts at
  stage 2, two cycles ahead of the operands, so that the weights of the first
  row are ready at t+4 and those of the second row at t+5,
* the original queue's alignment ``DELAY`` equals ``PBUF_LATENCY``, so the
  original word reaches the blend with its operands,
* a set is released one cycle after the pop of its CU, that is after the B
  read of its last word, and is free again in the cycle after that read.

The stages from the issue of a candidate's last word are given in the
following table.

==========================================================  ======  ==============
Stage                                                       Cycles  Ends at
==========================================================  ======  ==============
RAM read of operand A, word at the RAM's output             1       t+1
Channel read register (A); RAM read of operand B            1       t+2
A-hold register and read register (B)                       1       t+3
Group select register                                       1       t+4
Blend, first row and second row                             2       t+6
Difference                                                  1       t+7
Row transform                                               2       t+9
Transpose write, block complete                             1       t+10
Column transform of the last column pair                    5       t+15
Absolute value and sum                                      2       t+17
Block and CU accumulation, cost at the selector             1       t+18
Selector update                                             1       t+19
==========================================================  ======  ==============

LATENCY
-------

The 22-cycle bound runs from a candidate's last prediction read to its cost
at the selector. The last read of a candidate is the B read of its last word,
in cycle t+1, so ``sgpm_latency_check`` takes its time stamp one cycle after
the issue of the last word. When the two slots are equal, that cycle is the
B cycle in which the A word stands for B. LATENCY reads 17 at 8 lanes, 18 with
the selector update, within 22. The testbench checks 17 exactly. Because 17
is odd, the mutant of the free-running stamp counter that steps by 0x81
(which gives 129 x L mod 256, equal to L only for an even L) now changes the
reading and is killed.

Throughput
----------

At one word every two cycles a CU of 32x32 with eight candidates takes
8 x 64 x 2 = 1,024 issue cycles, and the sustained workload of two full CTUs
runs at about 13,700 cycles per CTU (1.0's 8-lane build measured 13,650),
below the limit of 16,000. No stall can come between A and B, since both
reads follow from one issue and nothing after the issue point stalls.

Set ownership
-------------

The rule of section 4 holds: the predictor writes a set only after the read
issue has released it, and the read issue starts a CU only after all its
angles are written. With one RAM per set, that rule alone keeps a read and a
write apart, and two assertions check it in every testbench run:

* ``a_read_write`` in ``sgpm_ram_256x256`` fails any cycle in which a RAM
  sees a read and a write,
* ``a_ownership`` in ``sgpm_pbuf`` fails any write by the predictor to a set
  that the read issue still holds (``set_held``: the running CU, the waiting
  CU, or the pending B read of a popped CU).

A release one word early cannot make a same-cycle collision, since the
predictor's first write comes about six cycles after its start. The negative
copy therefore releases a set at the first word of its last candidate, and
the ownership assertion must catch it.

Outline
-------

The outline follows 1.0's rule: die 1.4 times as wide as high, core 2.16 um
inside, core height a multiple of eight rows, at a starting utilization of
46% counted as standard cells plus macros over the core, measured on the
scan-inserted netlist at the floorplan. The plan expected about 6,700 um2 of
cells. The scan-inserted netlist holds 6,920.0 um2 of cells at the floorplan
and the four macros 6,147.8 um2 (``deep/flow/floorplan_plan.py``, report
``floorplan_plan.json`` of ``make deep``)::

    core area = (6,920.0 + 6,147.8) / 0.46 = 28,408 um2
    core      = 201.312 x 142.56 um (width 466 x 0.432 um, height
                66 x 2.16 um), 28,699.0 um2
    die       = 205.632 x 146.880 um, 30,203.2 um2
    starting utilization = 13,067.8 / 28,699.0 = 45.53%

That is 34% less die than 1.0's 46,089 um2. The outline is fixed at the RTL
freeze (section "RTL freeze of release 3.0"), after which the die area,
width and height join the limits.

Floorplan
---------

Each RAM stands at a side edge with its pins facing the core: the west one
(set A) mirrored, the east one (set B) in R0. Its pins lie on one vertical
edge in M4, with read data in the lower 37 um, write data from 39.7 to
76.5 um, and address, enables and clock at the top. Each M7 band, a sixth of
the die width, then lies over a RAM for 84 um of the core height. The rows
above and below the RAMs remain under the bands, about 16% of the row area,
and take low-density logic (the command unit and the register block). The
channel between each RAM and the central column holds the read, A-hold and
write data registers and the RAM's hold buffers. The regfiles stand at the
north edge under the ``nbr_*`` pins, with the reference unit and predictor
below them, the blend lanes and SATD engine in the central column, the
command unit north-west, the register block south-west and the result queue
south-centre. Two vertical places of the RAMs are compared at global
placement and global routing before one is taken.

The 256x256's pins are drawn like the regfile's, 24 nm wide at a 0.144 um
pitch beside M4 power straps. The router enters them on M4 from outside the
macro with a routing blockage of their own, as it does the regfile pins, and
the first trial route must show no router marker on a RAM pin.

The pins keep 1.0's edges, layers and order along each edge, at new
positions. The north edge holds the 244 ``nbr_*`` and ``org_*`` pins between
the bands.

Power grid
----------

The grid keeps the layer plan of section 7. The outer RAMs lie under the
bands and are fed sideways on M6. The drop is checked at the floorplan as in
release 2.0, with the whole workload power of release 2.1 spread over the new
rows and the stated macro power. The specification states 3 mW for a 64x256
and 2 mW for a 128x64. A 256x256 has the same 256-bit port with bit lines
four times as long, and here it serves an access every cycle, where at 16
lanes two 64x256 of a set were read. It is counted as two 64x256, 6 mW. This
figure is an estimate of this derivative, not a measurement, and the stated
macro power is 16 mW (release 2.1: 28 mW).

Clock tree and spares
---------------------

The clock tree is release 2.1's: root at ``clk`` on the south edge, the
register gates with their branches at their tree level, clock buffers sized
to their loads, the RAM clock pins at the top of each RAM on early taps for
the 50 ps macro-input hold, and every register within 30 ps of its clock's
mean. The spare islands keep release 1.4's cells and rule, no standard cell
farther than 26 um from an island.

REVISION 6
----------

REVISION 6 has bits 1 and 2 (CONFIG bits 9 and 10) on the TIEHI of their
pairs and bits 0 and 3 on their TIELO. CONFIG reads 0x00000608, with
``LANES`` 8 in bits 4:0.

RTL freeze of release 3.0
-------------------------

The derivative's RTL is frozen at commit 21de273, with the outline derived
from it (``make deep``, report ``floorplan_plan.json``; run record "Floorplan
of release 3.0"):

======================================  =====================================
Figure                                  Value
======================================  =====================================
Die                                     205.632 x 146.880 um, 30,203.2 um2
Core                                    201.312 x 142.56 um, 28,699.0 um2
Cells / macros at the floorplan         6,893.95 / 6,147.79 um2
Starting utilization                    45.44%
======================================  =====================================

After the freeze an RTL change of the derivative needs a reason from a
report, a review or a failing test. The first full pass on this outline was
signed off by the whole command (run record "First full pass of release
3.0").

Release 3.1: area recovery on the deep-memory derivative
========================================================

Part
----

The encoder core places the engine in a slot cut to the block's LEF, so
standard-cell area that the block gives back becomes die. Release 3.1 is
release 3.0 with less standard-cell area and, by 1.0's outline rule, a
smaller die. Function, ports, pin edges and order, clocks, modes, ``LANES``
8, LATENCY 17, macros and the 1.0 GHz limits are 3.0's. The differences are
given in the following table.

=============================  ===================================  ==============================================
Item                           Release 3.0                          Release 3.1
=============================  ===================================  ==============================================
Function                       REVISION 6, CONFIG 0x00000608        the same at the ports, REVISION 7 (0x00000708)
Cell area at sign-off          7,895.6 um2                          at most 7,370 um2 (6.7% less)
Cells at the floorplan         6,894.0 um2                          measured, sets the die
Outline                        205.632 x 146.880 um                 1.0's rule again, 202.608 x 144.72 um or less
Cells' power at 1.0 ns         11.142 mW                            at most 11.15 mW
Spare islands                  41, pitch 23.5 um                    41, pitch 23.0 um, reach 26 um
=============================  ===================================  ==============================================

Timing, drop, scan (16 chains), the SLVT share (25%), the hold repair
margin (10 ps at sign-off) and the skew bound per register (30 ps) are
unchanged. Release 3.1 is a set of patches in ``area/`` applied after release
3.0's to a copy of the sources. ``make area`` builds it into ``build/area``,
and the limits are ``signoff/sgpm_area.limits.toml``.

Levers
------

The area of release 3.0 is broken down by class, unit and cause in the
generated table ``area/breakdown_3.0.rst`` (run record "Area of release
3.0"). The levers and their expected savings, taken from 3.0's cell area
and fixed before each is laid out, are given in the following table. Each is
measured alone against 3.0 in a trial through global routing, or through the
ECO for lever 5.

=====  ====================================================  ==================  ==============================
Lever  Change                                                Expected saving     Measured at
=====  ====================================================  ==================  ==============================
2      Hold buffers at their cause: scan links ordered by    200 to 350 um2      global route, after repair
       clock leaf after the tree is built
3      Synthesis for area off the critical paths             100 to 200 um2      global route, after repair
4      RTL register by register from the breakdown           counted per change  synthesis and floorplan
5      Sizing on slack in the ECO, setup and hold repaired   50 to 150 um2       ECO on the routed design
       again after it
=====  ====================================================  ==================  ==============================

The goal of 7,370 um2 takes the middles of levers 2, 3 and 5 (275 + 150 +
100 um2) from 3.0's 7,895.6 um2. Lever 4 counts only where the breakdown
shows a register that another already holds. Arithmetic widths are not a
lever, since 3.0's equal the bounds of an 8x8 Hadamard of 11-bit
differences. Full scan, the 41 spare islands, every clock gate, the macros,
``LANES``, the hold margin, the uncertainty and the tap pitch stay, and no
area may come from a violation left unrepaired. A lever that costs more than
it gives is recorded and left out.

Scan links
----------

A scan link joins the QN of one flop to the SI of the next in its chain. At
the FF corner the clock path of each flop carries an early and a late
derate, and only the part of the path that launch and capture share is
exempt from it. Two flops on one leaf net share the whole path, and their
link meets hold with the QN delay alone. Two flops on different leaves lose
the derate over the branches below their common buffer, which in 3.0 took a
hold buffer on most such links. The chains of 3.0 follow a serpentine by
location, so most links cross a leaf.

Release 3.1 keeps each chain's flops, ports and length from the stitch after
global placement. Once the trees are built and before timing repair, the
flops of each chain are ordered again: leaves in the tree's depth-first
order, siblings with the later clock first, and the flops of one leaf by
nearest neighbour (``area/flow/scan_order.tcl``). A link across leaves then
captures on a clock no later than its launch. The scan chain report is
written again with the new ends, and the shift simulation runs through
every chain as before.

Measured savings
----------------

Each lever was laid out alone against release 3.0, on 3.0's synthesized
netlist unless it is a synthesis lever, in a trial folder of
``make area-trial`` (run record "Release 3.1 trials and first full pass").
The cell area counts as ``cell_area_um2`` does. The results are given in the
following table.

=====  ==============================================  ==========  ==========  =========
Lever  Trial                                           Expected    Measured    At
=====  ==============================================  ==========  ==========  =========
2      scan links ordered by clock leaf                200 to 350  466.0 um2   global route
3      synthesis at the highest effort                 100 to 200  35.5 um2    global route
3      synthesis at the goal area                      100 to 200  0           synthesis
4      registers, section "Register changes"           per change  0           synthesis
5      buffers and inverters downsized on slack        50 to 150   39.6 um2    ECO
5      the router's own power recovery                 50 to 150   0           ECO
=====  ==============================================  ==========  ==========  =========

Lever 2 gives more than expected: the hold buffers at global route fall from
8,033 to 2,003, and the links across clock leaves from 7,827 to 1,095. Lever
3 at the highest effort takes 50.1 um2 from the synthesized netlist and 56.5
um2 from the cells at the floorplan, which moves the die one step down, and
its repair at global route on the smaller die gives part of it back. The
synthesis has no goal per cone: every cone is mapped against the 1.0 ns
clock at each effort, and the five endpoints that were within 40 ps at SS
in 3.0's sign-off (all in ``u_satd.group_q``) keep their timing. The goal
area kept 3.0's netlist, since the balanced build rated better. The
router's power recovery changed no cell, so lever 5 is the flow's own
(``area/flow/eco_sizing.tcl``): each buffer or inverter outside the clock
trees, the spare islands and the port paths is taken to the smallest size
of its threshold voltage, and kept there only if every path through it keeps
15 ps of setup slack at SS, the hold margin at FF and the slew and
capacitance limits. The setup and hold repair then runs again.

Register changes
----------------

The registers of 3.0 were read unit by unit against the breakdown, and a
synthesis that may join equal registers was run beside the release's. No
register change is made in release 3.1. The candidates and the reasons are
given in the following table, with the saving that a synthesis of 3.0's RTL
with each change gave.

==========================================  ===========  =====================================================
Candidate                                   Synthesis    Reason it is not taken
==========================================  ===========  =====================================================
Transpose: one buffer and a partial shadow  259.5 um2    removes the clock gates of the second buffer
Blend: odd-row hold and side stage 2 gone   77.8 um2     removes the stage's clock gate
Original queue: stage 1 as wires            32.8 um2     removes the stage's clock gate
Prediction buffer: one A hold for two sets  27.5 um2     merges the two hold gates into one
Read issue: no copy in slot 1               25.7 um2     removes the slot's clock gate
Equal bits of Hadamard, transpose and       about 60     bits of arithmetic values (the LSB that a
predictor registers (162 flops)                          Hadamard row shares, predictor fractions), which
                                                         section "Levers" leaves out
Equal bits of blend entries and the         1.8 um2      below what the flow resolves; left for part two
selector (5 flops)
==========================================  ===========  =====================================================

Together the five restructures remove 1,411 flops and 505.6 um2 at
synthesis, and 12 of the 104 clock gates. Each was checked against its
module by a formal comparison under its input conditions, complete only at
reduced word widths for four of them and bounded at full width, and none was
run in the port comparison or laid out. Registers that nothing reads were already removed by synthesis
in 3.0.

Outline
-------

The outline follows 1.0's rule on the scan-inserted netlist at the
floorplan of the frozen RTL (``make area``, report ``floorplan_plan.json``)::

    cells at the floorplan = 6,837.41 um2, macros 6,147.79 um2
    core area = (6,837.41 + 6,147.79) / 0.46 = 28,228.7 um2
    core      = 198.288 x 140.40 um (height 65 x 2.16 um), 27,839.6 um2,
                nearer than 201.312 x 142.56 um (28,699.0 um2)
    die       = 202.608 x 144.720 um, 29,321.4 um2
    starting utilization = 12,985.2 / 27,839.6 = 46.64%

The cells lie below the first threshold of 6,856 um2 and above the second of
6,462 um2, so the die takes one step, 882 um2 (2.9%) less than 3.0's
30,203.2 um2.

Floorplan
---------

The floorplan is 3.0's on the new edges. The RAMs stand flush with the west
edge (mirrored) and the east edge (R0), at 30.24 to 114.24 um, centred on
the core's height. The regfiles stand at the north edge of the core (x
57.024 and 80.460 um) under the ``nbr_*`` pins. The pins keep 1.0's edges
and order. The M7 bands are a sixth of the width, 33.768 um, and free of
the block's M7, so each RAM's inner 1.6 um lies under the block's own M7
span, which it does not use. The island pitch is 23.0 um, which gives an 8 x
6 grid of 24.79 x 23.40 um places on the 140.40 um core. The 41 islands stand
on it, and no standard cell lies farther than 23.40 um from one (limit 26).

REVISION 7
----------

REVISION 7 has bits 0, 1 and 2 (CONFIG bits 8, 9 and 10) on the TIEHI of
their pairs and bit 3 on its TIELO. CONFIG reads 0x00000708, with ``LANES``
8 in bits 4:0.

RTL freeze of release 3.1
-------------------------

The RTL of release 3.1 is frozen at commit 028d35b (``area/rtl.patch``:
REVISION 7 only). The outline of section "Outline" derives from it, and it
joins the limits in part two.

Predictor mend
==============

Parts
-----

The angular predictor writes negative angles at 8 samples per cycle, as
section "Schedule and throughput" describes. Every part takes this
predictor, and each is laid out afresh from its sources in the outline fixed
at its RTL freeze and signed off again. The function at the ports, the
REVISION and the pins are unchanged, so a part with the mended predictor
reads the same CONFIG as the release before it. The parts are given in the
following table.

============================  =======  ==========================================  ============================
Part                          Release  Configurations (``signoff/``)               Sources and flow
============================  =======  ==========================================  ============================
Block at 1.1 and 1.0 GHz      1.5.1    ``sgpm_r14.toml``, ``sgpm_r14_1000.toml``   1.5's function, 1.4's flow
Compact derivative            2.1.1    ``sgpm_lowpower_1100.toml``,                2.1's
                                       ``sgpm_lowpower.toml``
Deep-memory derivative        3.0.1    ``sgpm_deep.toml``                          3.0's
Area recovery                 3.1      ``sgpm_area.toml``                          3.1's, not yet released
============================  =======  ==========================================  ============================

The block's sources take release 1.5's patches after release 1.4's, so the
block on the 1.4 base carries ERROR_ANY and REVISION 3 from its RTL. The ECOs
of releases 1.1 and 1.3 and the metal-only change of release 1.5 edited
layouts that are now laid out again, and they are not part of the build. The
1.0 flow, the grade and release 2.0's flow are laid out too, since they give
the pins and outlines that the frozen checks of the later parts compare.

Outlines
--------

With the mended predictor the cells at the floorplan fall by about 120 um2,
and 1.0's rule would give the block and release 3.0 one step less. Their
outlines are therefore set, not derived: 254.016 x 181.44 um for the block,
205.632 x 146.88 um for release 3.0 and 202.608 x 144.72 um for release 3.1.
Releases 2.0 and 2.1 keep theirs as before.

Flow of release 2.1
-------------------

Two settings of release 2.1's flow change, and releases 3.0 and 3.1 take
them through it. The ECO repairs setup to a margin of 20 ps, because with both
corners loaded it times some slow paths up to 13.5 ps faster than the
extracted timing of one corner does. Sink clusters of the clock tree may span
80 um, so that each gated net of the projection bank, ten registers spread
over the predictor, stays one cluster behind one buffer, level with the rest
of the tree.
