==============
Predictor mend
==============

.. sectnum::
   :suffix: .

Fault
=====

With every port ready and one candidate per CU, fourteen CUs of one size
back to back gave a result every 37, 133 and 517 cycles (8x8, 16x16, 32x32)
when every angle was 0 or more, and every 49, 147 and 547 cycles when every
angle was negative, in releases 1.5 and 3.0 alike. A stream of one-angle
32x32 CUs took 163 cycles a CU with negative modes against 133.

A negative angle's projection was built one entry a cycle into a shifting
bank, done N + 2 cycles after its start, and copied to a second bank when the
angle took its first row. The first row waited for the whole build. A CU's
first build could start only once its window was presented, after the last
row of the CU before had left stage 1, so a CU whose angles are all negative
waited 6, 14 and 30 cycles before its first row. At 8x8 the next build
started only when the current negative angle took its first row, and its 10
cycles were longer than the angle's 8 rows, which cost 2 cycles more before
each later angle.

Mend
====

The bank holds one projection at fixed places, entry m in slot m-1, each slot
behind a clock gate, and the index, slot and side line travel together down
the build pipeline (commit 743b37f). The first row of a negative angle issues
two cycles after its build starts. A vertical row y then needs entries up to
y, and the horizontal class takes the row pairs of each strip from the last
to the first, since its first rows reach furthest. A scratch script, not
kept, went over every negative mode, size, strip and row with the fetch's
reads and found every entry written in time (the largest lead of entry over
issue index is 1, which the two cycles cover), where the forward order left
48 rows reading up to 7 entries too early. The next build starts when the angle that
owns the bank issues its second last row, so its first write follows the last
read of that angle. The second bank and its gate are gone: 320 flops fewer
and 31 gates more.

The testbench in the sign-off is locked, so the rate test stands in a
testbench of its own, ``tb/rate/sgpm_rate_tb.sv`` (commit 862909a). The runs
of ``make pred-rate``, ``make pred-rate-derivatives`` and ``make
pred-rate-negative`` are given in the following table, in cycles between
results.

==========================  ============  ==============  ==============  ================
Predictor                   8x8 A / B     16x16 A / B     32x32 A / B     32x32 one angle
==========================  ============  ==============  ==============  ================
Before the mend             37 / 49       133 / 147       517 / 547       133 / 163
Mended, sources and copies  37 / 37       133 / 133       517 / 517       133 / 133
==========================  ============  ==============  ==============  ================

The sign-off's testbench passed 15 of 15 items on the sources and on every
copy, with LATENCY 16 and 17 as before. The sustained workload now takes
8,508 cycles per CTU at 16 lanes (8,642 before) and 13,657 at 8 lanes
(13,658).

Layouts
=======

Every layout was made again from the mended sources (``THREADS=4``). Four
faults came up on the way, each fixed at its cause before the runs below.

* Outlines. 1.0's rule derived the die again from the cells at the
  floorplan, about 120 um2 fewer, and gave 250.992 x 179.28 um for the 1.0
  flow and the grade and 202.608 x 144.72 um for release 3.0, one step under
  their frozen outlines; the LEF sizes showed it. The block, release 3.0 and
  release 3.1 now take their outlines as set (commit ca4f245).
* Setup of release 2.1. The 2.1 layout ended at -2.8 ps at SS (0.909 ns),
  ``u_satd.group_q[54]`` to ``u_satd.pair_sum[17]``, where the ECO had
  reported +10.6 ps. The same database and parasitics timed at the slow
  corner alone give -2.85 ps through an XOR2x2 of 77.7 ps; with both corners
  loaded the worst path to that flop runs through a NOR2 and gives +10.64 ps.
  The ECO now repairs setup to 20 ps (commit 495049e): +22.3 ps.
* Register skew of release 2.1. Its own check found
  ``u_pred.u_project.bank[102]`` 32.9 ps from the mean arrival at SS (bound
  30). Projection slots 10, 11 and 13 took a buffer level more than the other
  29 (54 to 64 ps from gate to registers against about 37), as the tree split
  their ten spread registers into two clusters. Two trials from the placed
  database: the tree's skew target at 25 ps gave 38.6 ps, worse; clusters up
  to 80 um across gave 16.5 ps at SS and 12.5 at FF, with 21 um2 more. The
  second was taken (commit ea6ff64),
  and releases 3.0 and 3.1 take it through 2.1's flow.
* Gate activity of release 2.1. The gates opened in the same counts as
  before, but over 17,426 workload cycles in place of 17,714, and nine failed
  the check's 0.1 points. The expected shares come from 2.0's flow, which
  carries the mend too, so ``make lowpower-breakdown`` wrote them again
  (commit 1ff9ef2).

The flow figures of the final layouts are given in the following table
(``final`` reports, extracted, SS setup and FF hold).

=======================  ===========  ======  ========  =======  ========
Layout                   Die (um)     Cells   Area um2  WNS ps   Hold ps
=======================  ===========  ======  ========  =======  ========
1.0 flow, 1.0 GHz        254.0x181.4  47,834  8,018.8   +16.3    +9.6
Grade, 0.909 ns          254.0x181.4  48,030  8,023.2   +10.6    +10.1
Block on 1.4, 0.909 ns   254.0x181.4  49,976  8,248.3   +29.0    +11.7
2.0, 0.909 ns            223.8x159.8  50,570  8,317.7   +26.7    +10.4
2.1, 0.909 ns            223.8x159.8  49,655  8,192.8   +19.2    +12.0
3.0, 1.0 ns              205.6x146.9  46,810  7,746.7   +20.6    +11.1
3.1, 1.0 ns              202.6x144.7  40,151  7,235.6   +18.6    +10.7
=======================  ===========  ======  ========  =======  ========

Sign-off
========

Each configuration ran whole with ``--record -j 6``, two at a time, after
the part's own checks (``make r14-checks``, ``lowpower-checks``,
``deep-checks``, ``area-checks``, ``compact-checks``, ``grade-checks`` and
``checks``). A first run of release 3.0 failed on ``rebuilt`` alone, as its
views had been copied before the last layout; it ran again after ``make
update-deep-views``. The results are given in the following table.

==========================  =====  ========  =======  ======  ========  ===============  =====  ======
Configuration               Time   Verdict   Setup    Hold    Area um2  Placed / synth   Drop   Mutants
                            (s)              SS ps    FF ps                               (%)    (%)
==========================  =====  ========  =======  ======  ========  ===============  =====  ======
``sgpm`` (1.0 flow)         1,457  PASS      +21.8    +8.5    8,060.3   48,783 / 37,162  1.51   86.7
``sgpm_1100`` (grade)       1,383  PASS      +20.7    +7.5    8,064.7   48,979 / 37,162  1.48   86.7
``sgpm_r14`` (1.5.1)        1,386  PASS      +34.0    +8.8    8,291.9   50,974 / 38,696  1.65   86.7
``sgpm_r14_1000`` (1.5.1)   1,285  PASS      +125.0   +8.8    8,291.9   50,974 / 38,696  1.51   86.7
``sgpm_compact_1100``       1,102  PASS      +31.8    +9.9    8,361.3   51,568 / 38,677  1.60   86.7
``sgpm_compact``            1,186  PASS      +122.8   +9.9    8,361.3   51,568 / 38,677  1.47   86.7
``sgpm_lowpower_1100``      1,280  PASS      +24.1    +10.7   8,236.4   50,653 / 38,688  1.58   86.7
``sgpm_lowpower``           1,321  PASS      +115.1   +10.7   8,236.4   50,653 / 38,688  1.45   86.7
``sgpm_deep`` (3.0.1)       1,030  PASS      +28.1    +9.6    7,765.2   47,231 / 35,734  1.27   90.0
``sgpm_area`` (3.1)         1,035  OPEN      +24.9    +8.4    7,254.0   40,572 / 34,717  1.25   90.0
==========================  =====  ========  =======  ======  ========  ===============  =====  ======

Every synthesized count lies under the size bar of 1.5 times the planned
cells (75,000, and 72,000 for releases 3.0 and 3.1), the largest being
38,696. The cells' power of release 2.1 is 16.245 mW at 0.909 ns and 14.799
mW at 1.0 ns (limits 16.3 and 15.0), and that of release 3.1 10.746 mW
(11.15). The final DEFs rebuilt byte for byte in a clean checkout of commit
7cc92c1 for the 1.0 flow (md5 8d3908d4), the block (fafc0ddb), releases 2.0
(7002506d), 2.1 (0cbadf1d) and 3.0 (da91c1f3); release 3.1's is 8cd35674 and
the grade's 1d9a6bc3 in the working build.

Release 3.1 stays open on its pending row for ``cell_power_mw`` alone.

Release runs
============

Commit 7cc92c1 was cloned into a folder of its own with ``build/`` as a new
link, the 1.0 flow, the block, releases 2.0, 2.1 and 3.0 were laid out there
from nothing, and their final DEFs equal the working build's byte for byte
(above). The own checks of the block, release 2.1 and release 3.0 passed
there, and each configuration of releases 1.5.1, 2.1.1 and 3.0.1 ran with
``--release -j 6``, two at a time. The results are given in the following
table.

==========================  =====  ====================================
Configuration               Time   Verdict
                            (s)
==========================  =====  ====================================
``sgpm_r14``                1,588  SIGNOFF PASS (32)
``sgpm_r14_1000``           1,754  SIGNOFF PASS (32)
``sgpm_lowpower_1100``      1,557  SIGNOFF PASS (32)
``sgpm_lowpower``           1,297  SIGNOFF PASS (32)
``sgpm_deep``               1,058  SIGNOFF PASS (31)
==========================  =====  ====================================

Mutants
=======

Each draw is new with the new RTL. Two survivors are new and the same in
every part: bit 4 of the left line's sample at index 42 in the projection's
side select, which no row reads (a row reads side indices up to 31 at most),
and the clock input of projection slot 1's gate inverted, which shows only
as timing. The rate testbench passes on the sign-off's mutated netlist with
the first chosen. The others are the survivors of earlier draws.

CI
==

The first CI run of a clean clone of 0ca19b7 failed after 723 s in
``ci-area-sources``: release 3.0's gate activity check still expected the
projection's build and use gates, which the mend removed, and the step gate
0.13 points above its table. ``make deep-gate-table`` wrote the table again
from the mended sources (commit cef2ae7, 134 gates over 27,825 cycles, all
within 0.1 points, self-test failing). The table is the check's reference,
and no input of a layout or of the sign-off changed, so the release runs at
7cc92c1 stand. A clean clone of cef2ae7 then passed ``.ci/run`` with
``HOME`` unset in 894 s (14 min 54 s), alone on the machine.

Not run
=======

The ECOs of release 1.3 and the metal-only change of release 1.5 were not
run, since the layouts they edit are now laid out again; they run at commit
96a50f4. The ``tool:`` rows of release 1.1 were tried again there: in a
clean checkout of 96a50f4 the 1.0 layout and the ECO were built (``make gds
final views``, ``make eco``) and ``signoff run signoff/sgpm_eco.toml --only
frozen,goals`` still stopped with "frozen.start is the final layout itself"
(signoff 1.6d), so the rows stay. Its goals item failed there only because
``--only`` leaves out the bench that measures the cycles per CTU.
