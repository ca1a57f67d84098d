================================
SGPM Search Engine Verification
================================

.. sectnum::
   :suffix: .

Design
======

The engine is verified against a bit-exact reference model in Python. A case
generator runs the model on chosen and random CUs and writes the beats of each
stream together with the expected result of every CU. A self-checking
testbench drives these beats through the RTL, or through a gate-level netlist,
and compares every result beat with the model's. The sign-off command runs the
testbench, measures its line and branch coverage, counts the mutants it
catches and repeats it on the synthesized and final netlists. The project's
own checks cover scan, reset from an unknown state, the threshold voltage mix,
the floorplan targets and late resolution in the synchronisers, and each of
them is shown to fail on a broken input.

Reference model
===============

The model (``model/sgpm_model.py``) follows the SGPM Search Engine
Specification, section 2, rule for rule. It clamps the command fields and
returns the ERROR bits they raise, substitutes and smooths the reference line,
predicts each angle, forms the GPM weights and blends, computes the SATD of
each candidate, ranks the two best and packs the result beat. A second module
(``model/sgpm_beats.py``) packs and unpacks the command, neighbour and
original beats in the formats of the SGPM Search Engine Interface, sections 3
to 5.

The model has 92 unit tests, which ``make ci`` runs. They are grouped in the
following table.

================================  =====  ===================================================================
Group                             Tests  Checks
================================  =====  ===================================================================
Angle table                          11  intraPredAngle of ten modes, rounding of every inverse angle
GPM weights and blend                23  weights at 20 points against hand values, range 0 to 8 over every
                                         split and size, equal operands, blend rounding
Substitution and smoothing            7  no segment, all segments and three partial patterns, [1 2 1] at
                                         16x16, none at 8x8
Angular prediction                    4  modes 50 and 18 copy a line, the diagonals, a fractional angle
SATD and ranking                      6  single sample, single coefficient, matrix product, 19-bit block bound,
                                         ties to the lower index, exact match ranks first
Command fields                       12  clean command, mode clamps, slot clamps within ``ncand`` only,
                                         position and size errors including size code 3 off the grid
Result and beats                      5  result fields and flag, command beat round trip, neighbour
                                         packing, block-major word order
Candidate count                      24  bits 63:61 zero at REVISION 0 and ``ncand`` - 1 at REVISION 1 for
                                         every count, no other bit changed, counts outside 1 to 8 refused,
                                         case files that agree with the model's REVISION
================================  =====  ===================================================================

Case generator
==============

The case generator (``tests/gen_cases.py``) writes five files per case into
``tests/cases``: the command, neighbour and original beats, a table with one
row per CU and a header. A CU row holds the model's result beat, the position
of the CU in each stream, its word and candidate counts, and whether a result
is expected. The header holds the stream lengths, the expected ERROR value and
the segments of the run, each with its first and last CU and the index of the
command beat that halts the port, if any. Random CUs take their originals from
one of their own blends with a little noise, so the ranking is close, and about
three in ten CUs with three or more candidates repeat a candidate to force an
exact tie. Every case has a
fixed seed, so the files change only when the model or the generator does.

The cases are given in the following table.

================  ====  ===  ========  ==========================================================
Case              Seed  CUs  ERROR     Contents
================  ====  ===  ========  ==========================================================
workload            11  168  0         two CTUs, each 32x32 quadrant in raster order as its
                                       sixteen 8x8 CUs in raster order, its four 16x16 CUs and
                                       then the 32x32 CU, every CU with four angles and eight
                                       candidates
stalls_1           101   14  0         mixed sizes, 1 to 4 angles, 1 to 8 candidates
stalls_2           102   14  0         as stalls_1
core_reset          21   16  0         mixed CUs
fabric_reset        31   16  0         mixed CUs
registers           41    6  0x0E      clean CUs and one mode, one slot and one position error
misaligned          51   11  0x01      three segments, a lost candidate beat, a stray candidate
                                       beat, then a clean stream
edge                61   39  0x1E      every split, all angle and candidate counts, extreme modes
                                       and samples, availability patterns, malformed fields
handover            71    2  0         two 8x8 CUs
test_mode           81    9  0         three segments, one CU size each
================  ====  ===  ========  ==========================================================

Testbench
=========

Method
------

The testbench (``sgpm_tb``) drives and samples every port at the falling edge
of its clock, so it never races the design at the rising edge in RTL or in a
netlist. ``clk`` runs at 1.0 ns. ``hclk`` starts 0.37 ns later and runs at
2.0 ns, or at the period given by ``+hclk_ns``, which must not be shorter. Five
runs take a period of an odd number of picoseconds, so that the rising edge of
``hclk`` moves against ``clk`` at every fabric cycle and passes through each of
the 1,000 picosecond alignments in 1,000 fabric cycles. Each source can hold its valid low at random with a set percentage,
and ``res_ready`` likewise, from a generator seeded by ``+seed``. The
originals of a CU are sent once per candidate.

Every run checks the following:

* every result beat, compared with the model's, and no result where none is
  expected,
* ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 in every ``hclk`` cycle outside
  a fabric reset,
* CONFIG reads 16 or 8, which sets the expected LATENCY of 16 or 17,
* the assertions in the RTL, which fail the run: the latency bound of 22
  cycles, the original queue against popping when empty and overflow, the
  result credits, headers, candidate count and order at the selector, and
  the prediction buffer against a read and a write on one macro,
* a watchdog of 600,000 ``clk`` cycles.

Runs
----

The sign-off runs the testbench eleven times, with the plusargs of the design
description. The five runs that set ``+hclk_ns`` end with eight crossing
rounds. Each round clears and sets ENABLE, halts the command port with a lone
candidate beat and checks HALTED, ERROR.SEQUENCE and its clear, and then runs
CU 0 again from a core reset with the reset checks of ``+test=core_reset``,
its result, CU_COUNT and STATUS. The runs are given in the following table.

======================================  ========================================================================
Plusargs                                Checks
======================================  ========================================================================
``+test=workload``                      Ports always ready. Cycles per CTU, from the first command transfer to
                                        the last result over two CTUs, at most 16,000 (printed as
                                        ``ctu_cycles``). LATENCY 16, CU_COUNT 168, STATUS only ENABLED, ERROR 0.
``+test=stalls +seed=N``                Run with N = 1 and 2. Stalls drawn per run: 10 to 59% on commands and
                                        neighbours, 10 to 49% on originals, 10 to 69% on results. CU_COUNT,
                                        LATENCY and STATUS at the end.
``+test=core_reset +hclk_ns=2.293``     A first core reset with the header of CU 6 taken alone, the originals
                                        stopped halfway through CU 5 and the neighbours two CUs ahead, then a
                                        second at a random point with 10% stalls on every port. Readies and
                                        ``res_valid`` low after edges E+1 to R+1, the first command, neighbour
                                        and original transfers at R+3, STATUS.CORE_RESET seen, CTRL kept,
                                        CU_COUNT counted from the last reset.
``+test=fabric_reset +hclk_ns=2.137``   ``hresetn`` low for about ten ``hclk`` cycles after three results. A
                                        write and a read of CTRL in the first cycle after the release, ID and
                                        ERROR after it, no header taken while ENABLE is 0, the CUs already taken
                                        completed, ENABLED and BUSY falling, all CUs completed once ENABLE is
                                        set again, and CU_COUNT counting all 16 across the fabric reset.
``+test=registers +hclk_ns=2.411``      Reset values, seven unused offsets read as zero after a write, writes to
                                        read-only registers ignored, byte and halfword reads of ID, CTRL written
                                        at each size and at several byte lanes and read back at once, no
                                        transfer without ``ahb_hsel``, ``ahb_hready`` or an active
                                        ``ahb_htrans``. Then six CUs: the ERROR value, clears by byte, halfword
                                        and word writes, CU_COUNT and LATENCY. CU_COUNT read back to back during
                                        the traffic never falls and never runs ahead of the results taken, and
                                        200 reads each of CU_COUNT and LATENCY after it return the final values.
``+test=misaligned``                    Per segment, the results of the complete CUs, at most one beat taken
                                        after the erroneous beat while at least two more are offered,
                                        ``cmd_ready`` low for 600 cycles, STATUS.HALTED, ERROR.SEQUENCE and
                                        LATENCY while halted, recovery by a core reset with the first transfers
                                        at R+3.
``+test=edge``                          All edge cases of the case with stalls on every port, then ERROR,
                                        CU_COUNT and LATENCY.
``+test=test_mode +hclk_ns=2.719``      ``test_mode`` = 1 with a direct core reset between the segments: readies
                                        and ``res_valid`` low after edges E to R-1, the first command, neighbour
                                        and original transfers at R+1. Then ``test_mode`` = 0 and a synchronised
                                        reset in the middle of the traffic. CU_COUNT after every segment.
``+test=handover +hclk_ns=2.053``       Two CUs from a core reset with the originals held back until edge R plus
                                        a delay. The delay at which CU 1 starts to wait for CU 0 is found, and
                                        the delays around it are swept. One cycle more of delay must delay each
                                        result by at most one cycle and never bring it earlier.
``+test=result_full``                   ``res_ready`` held low five times, each for 2,000 cycles after the
                                        streams stop: from idle, from CU 54 of the workload, from CU 119 with a
                                        core reset while the queue is full, from CU 119 again after it, and
                                        from CU 15 of the edge case. The stop point of each stream, readies low
                                        and the head result held, STATUS, CU_COUNT, LATENCY and ERROR while
                                        full, the first original two edges after the first result, and every
                                        result in order.
======================================  ========================================================================

Result queue at its limit
-------------------------

``+test=result_full`` infers the occupancy of the result queue from the ports.
A CU holds a place from its first prediction read until its result is taken,
and each read takes one original beat. Once the original queue has filled, and
while an original is offered whenever ``org_ready`` is 1, that queue holds
three beats with ``org_ready`` at 1 and four with it at 0. The reads issued are
therefore the originals taken less three or four, and the queue is full when
eight CUs have been read and not returned. A probe of the queue's own counter,
used once in a scratch copy outside the project, agreed with this count in all
33,699 cycles to which it applies. The run fails if any of the five holds
never fills the queue.

Counted from the first CU whose result is held (H), CUs H to H+7 fill the
queue, issue stops before the first word of CU H+8, CUs H+9 to H+12 wait in the
issue slot, the window buffer, the reference unit and the descriptor queue,
and two beats of CU H+13 fill the command input buffer. The streams then stop
at the points in the following table.

=========  ==========================  ====================
Stream     Beats taken from H          From idle (H = 0)
=========  ==========================  ====================
Command    13 CUs and 2 beats          41
Original   8 CUs and 4 beats           260
Neighbour  12 CUs and 131 beats        191
=========  ==========================  ====================

From idle the queue is full after edge 375, and the originals stop at edge
407, the commands at 464 and the neighbours at 468. The queue was full for
11,016 cycles over the five holds (2,099, 2,567, 2,088, 2,084 and 2,178). A
core reset while the queue is full drops the eight waiting results, which
CU_COUNT does not count, and the queue fills again to the same stop points
after it. In the edge case the neighbour stream ends before the stop, so its
stop is not checked there.

Synchroniser delay runs
-----------------------

``make sync-delay`` runs the five crossing runs with a delay model bound into
every ``sgpm_sync`` (``tb/meta/sgpm_sync_delay.sv``). At a rising edge at which
a first stage would take a new value, the model holds its old value instead at
``+sync_delay_percent`` of such edges (50 by default), drawn from a stream set
by ``+sync_delay_seed``. The stage is forced at the edge and released at the
falling edge, so it takes its input at the next edge and the second stage sees
the old value for exactly one more cycle. Two late edges in a row are never
drawn. The model compares both stages at every edge with a two-flop model of
the same delays. A run fails if any of the seven synchronisers received no
delay. The model reaches into the design, so the sign-off testbench cannot
carry it, and the target runs in CI and in ``make signoff``.

The delays at seed 1 are given in the following table, as delayed changes of
all changes at each synchroniser.

==============  ======  =======  =======  =======  =====  ==========  ======
Run             ENABLE  Request  Ack      ENABLED  BUSY   CORE_RESET  HALTED
==============  ======  =======  =======  =======  =====  ==========  ======
core_reset      7/17    205/428  217/428  7/17     15/24  10/21       9/16
fabric_reset    8/19    205/425  214/424  8/19     11/20  8/17        9/16
registers       10/23   212/437  221/436  9/23     11/20  8/17        9/16
test_mode       7/17    257/532  263/532  7/17     22/34  11/23       9/16
handover        7/17    205/424  214/424  7/17     25/46  26/47       9/16
==============  ======  =======  =======  =======  =====  ==========  ======

The five runs take under 2 s. Outside the project's targets, every run also
passed at 50% and 90% over seeds 1 to 40 and at 100% over seeds 1 to 10. At
10% some runs drew no delay at the rarely changing synchronisers and failed on
that count alone.

Sign-off function checks
========================

The sign-off command checks the function of the design in four steps. Their
figures, all from the whole sign-off of commit 3edbb1f from a clean checkout
(run record "Sign-off of release 1.1"), are given in the following table. Both
configurations ran the same testbench and gave the same figures.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Testbench, RTL                    every run       11 of 11 runs pass
Cycles per CTU                    16,000          8,642 (``+test=workload``)
LATENCY                           22              16 in every run
Line coverage                     90%             99.3% (1,008 of 1,015 lines)
Branch coverage                   90%             98.0% (447 of 456 branches)
Mutants caught, all modules       26 of 30        93.3% (28 of 30)
Mutants caught, control logic     14 of 20        100% (20 of 20)
Gate-level simulation             every run       synthesized and final netlists, each of the
                                                  eleven runs from three random starting states and
                                                  from all ones, 88 runs, all pass
================================  ==============  =====================================================

The lines and branches left uncovered lie mostly in case arms of the weight
unit (``sgpm_gpm_weight``). A mutant is caught when a
run fails or hangs, and a failed assertion or ``$error`` fails a run. One
further mutant over all modules was proved equivalent and replaced. One control
mutant was set aside without proof, under the command's rule for changes
confined to a macro's idle pins, unused reads or scan mode, and replaced. The
two surviving mutants are described in section 7.

Project checks
==============

The project's own checks run on the final layout before the sign-off command,
and each has a self-test, run by ``make ci``, that must fail on a broken input.
They are given in the following table, with their results on the final layout
of commit 3edbb1f, the same for both releases (run record "Sign-off of
release 1.1").

=====================  ===========================================  ==============================  ==============================================
Check                  Method                                       Result                          Self-test
=====================  ===========================================  ==============================  ==============================================
Scan shift             simulates the shift of a pattern through     all 16 chains pass: nine of     a netlist copy with one flop skipped in chain
                       every chain of the netlist and compares      813 flops and the ``hclk``      3, an inverting link in chain 7 and an open
                       length and polarity with the traced chain    chain of 73 invert, six of      scan input in chain 11 must fail on exactly
                                                                    812 do not                      those chains
Reset from X           four-state simulation of the RTL and the     readies, ``res_valid``,         neither reset asserted, which must leave
                       netlist from unknown state, both resets      ``ahb_hreadyout`` and           outputs and registers unknown
                       applied, inputs left unknown where a         ``ahb_hresp`` known in every
                       master may leave them                        sample, every register reads
                                                                    its reset value
SLVT share             counts cells by threshold flavour            2.9% against 25%                a netlist with 30% SLVT cells must fail
Floorplan and scan     reads the placed design against the          utilisation 45.62%, both M7     a broken placement must fail on each of its
targets                outline, utilisation, macros, M7 bands,      bands free, every pin on its    nine broken rules
                       pin edges, layers, taps and scan chains      edge, macros as planned
=====================  ===========================================  ==============================  ==============================================

The synchroniser delay runs (section 4.4) and the comparison of the ECO's
layout with 1.0's (``make eco-frozen``) run with release 1.1. They have no
self-test of their own beyond the faults below.

Each check also has a fault planted by the sign-off command in a copy of the
project, which must turn it from pass to fail. The faults are patches under
``tests/faults``, each opening with the words "deliberate test bug". The first
four belong to the configuration of release 1.0 and the last three to that of
release 1.1. They are given in the following table.

=======================  ==========================================================  =====================
Check                    Fault                                                       Failure printed
=======================  ==========================================================  =====================
Floorplan and scan       ``hclk`` placed in the centre stretch of the south edge;    ``FAIL  pin_sides``
targets                  the layout runs again from the plan to detailed placement
Scan shift               the first two scan flops by name trade the nets on their    ``lie on no chain``
                         scan inputs in the netlist written for the checks
Reset from X             the result valid flop of ``sgpm_select`` loses its core     ``rtl: FAIL``
                         reset in the RTL
SLVT share               every RVT cell with an SLVT twin swapped to it in the       ``FAIL`` against 25%
                         netlist written for the checks (60.7% SLVT)
Synchroniser delay       the snapshot acknowledge of ``sgpm_status_xfer`` cut to a    ``sync delay: FAIL``
                         three-cycle pulse, which passes all eleven bench runs
ECO link timing          an extra constraint patch in ``eco/`` hides the hold of     ``has no hold check``
                         the scan inputs of the first stages again
ECO layout equal to 1.0  the ECO pads every link to 20 ps instead of 10 ps           ``differs from that
                                                                                     of 1.0``
=======================  ==========================================================  =====================

Known weaknesses
================

The points below are open after sign-off.

* Two mutants survive. The first inverts bit 7 of the time-stamp counter at
  the input of its increment in ``sgpm_latency_check``. Bit 7 then toggles every
  cycle, so a latency of an even count of cycles is still measured correctly.
  At 16 lanes every latency is 16, and the sign-off runs 16 lanes only, so
  the odd count of 17 at 8 lanes, which would catch it, never runs there. The
  second
  holds a bit of the angle ordering value in ``sgpm_pred`` at 1, which changes
  no output, ordering or timing for any mode.
* ``LANES`` = 8 is not run by the sign-off testbench. ``make lanes`` runs all
  ten runs and synthesis at 8 lanes outside CI and the sign-off. At commit
  4893f28 every run passed with LATENCY 17 and 13,650 cycles per CTU (run
  record "Bench and synthesis at 8 lanes"). No layout, gate-level simulation,
  coverage or mutant run was made at 8 lanes.
* The synchroniser delay model is not metastability. It never gives an
  unknown or a random value and delays a change by one cycle at most. ENABLE
  and HALTED see only seven to ten delays in a run.
* The occupancy of the result queue is inferred in ``+test=result_full``
  alone, because the inference needs an unbroken original stream. The stall
  runs do not measure it, and ``+test=result_full`` runs ``hclk`` at 2.0 ns and
  16 lanes only.
* The handover run compares result edges between trials that each start from a
  core reset, so it relies on identical result timing after every core reset.
* The hold slack is +9.0 ps at FF and the static drop 1.50% on VDD against 2%
  (sign-off of commit a6bf874). The margins by path class and the cause of
  the drop are given in run record "Margins by path class".
* Timing through the SRAM macros rests on their typical-only views, derated by
  10%, so those paths and the figures that rest on them are estimates.

Release 1.3 bench
=================

Release 1.3 returns ``ncand`` - 1 of each CU in result bits 63:61 and
REVISION = 1 in CONFIG bits 11:8, as the SGPM Search Engine Interface gives.
The testbench and case files of releases 1.0 to 1.2 stay unchanged. The
release 1.3 testbench is a patch (``eco/r13/bench.patch``) on the copy of the
sources that ``make eco-r13-src`` builds under ``build/eco_r13/src``, together
with the patched RTL, model and cases, and the sign-off configuration
``signoff/sgpm_r13.toml`` runs it with the plusargs of section 4.2.

Case files
----------

The model holds a constant ``REVISION``, which is 0 in the project, so the
generator still writes ``tests/cases`` byte for byte. The copy's model has
REVISION = 1 (``eco/r13/model.patch``), and its result beat then carries
``ncand`` - 1 of the executed command. ``eco/r13/cases_patch.sh`` regenerates
the cases from a copy of the model and the generator under
``build/eco_r13/cases_work`` and writes ``eco/r13/cases.patch``. With
``--check`` it compares the committed patch with a fresh one instead. The
script fails unless every change lies in bits 63:61 of a result word and those
bits equal the ``ncand`` of the CU's table row less one. Of the 295 result
words in the ten CU tables, 281 change. The 14 CUs with one candidate keep 0,
and no other line or file changes. A unit test of the model checks that the
case files beside it agree with its REVISION, so the model's tests pass both in
the project and in the copy.

Checks
------

The release 1.3 testbench reads its cases from
``build/eco_r13/src/tests/cases`` and adds the checks in the following table
to those of section 4.1. CONFIG is expected as LANES ORed with REVISION
shifted left by eight (constant ``CONFIG_VALUE``), which is 0x110 at 16 lanes.

================================================  ============================================================
Check                                             Runs
================================================  ============================================================
Result bits 63:61 equal ``ncand`` - 1 of the row  every result taken in every run, including the results
                                                  after a core reset and those held in a full result queue.
                                                  The message is separate from that of the 64-bit compare
                                                  with the case file.
Results with one and eight candidates taken       every run whose loaded cases expect a CU of that count,
                                                  and the workload run in any case
A result taken after a core reset                 every run with a core reset
CONFIG in the first cycle out of fabric reset     every run, in a read whose address phase is the first
                                                  ``hclk`` cycle with ``hresetn`` high
CONFIG after the start and at the end             every run
CONFIG in the reads of release 1.0                ``+test=registers``, at reset and after writes, and bits
                                                  15:8 by a byte read
CONFIG after the fabric reset                     ``+test=fabric_reset``, after the CTRL write and read that
                                                  take the first two cycles after the release
================================================  ============================================================

The first CONFIG read runs in a process of its own beside the release of
``rst_n``, so that the core reset keeps the timing of release 1.0. Every CU of
the workload case has eight candidates. The workload run therefore streams
CUs 8 to 15 of the edge case after its own checks, which hold one to eight
candidates and raise no field error, and then checks CU_COUNT 176 and ERROR 0.
The cycles per CTU are measured before that and stay at 8,642. Each run prints
a line such as ``ncand seen: 1:1 2:1 3:1 4:1 5:1 6:1 7:1 8:169, 0 results
after 0 core resets``. Its counts in the sign-off runs are given in the
following table.

======================================  ============  ==============  =========================
Run                                     1 candidate   8 candidates    Results after core resets
======================================  ============  ==============  =========================
``+test=workload``                                 1             169                          0
``+test=stalls +seed=1``                           1               0                          0
``+test=stalls +seed=2``                           1               0                          0
``+test=core_reset +hclk_ns=2.293``                3              12                         19
``+test=fabric_reset +hclk_ns=2.137``              3               2                          8
``+test=registers +hclk_ns=2.411``                 1               1                          8
``+test=misaligned``                               1               2                          6
``+test=edge``                                     1              21                          0
``+test=test_mode +hclk_ns=2.719``                 6              10                         22
``+test=handover +hclk_ns=2.053``                  0               0                          8
``+test=result_full``                              1             181                         80
======================================  ============  ==============  =========================

The stall cases hold no CU with eight candidates and the handover case none
with one or eight.

Negative checks
---------------

Each check was run against a broken input. The RTL and testbench variants ran
all eleven runs in the project's simulator, in scratch copies outside the
project. They are given in the following table with the first message of
each kind.

==============================================  ========  ==========================================================
Input                                           Failed    Message
==============================================  ========  ==========================================================
Release 1.3 testbench on the RTL of 1.0         11 of 11  ``CONFIG reads 00000010 in the first cycle after hresetn,
                                                          expected 00000110`` and ``CU 0 count 0 in result bits
                                                          63:61, expected ncand - 1 = 7``
Release 1.0 testbench on the RTL of 1.3         11 of 11  ``CONFIG reads 00000110, expected 16 or 8`` and ``CU 0
                                                          result e00e006010800626, expected 000e006010800626``
REVISION = 0 in the 1.3 RTL                     11 of 11  every CONFIG check and no other, for example ``CONFIG
                                                          after the fabric reset: register 018 reads 00000010,
                                                          expected 00000110 (mask ffffffff)``
Count written as ``ncand``, not ``ncand`` - 1   11 of 11  ``CU 0 count 2 in result bits 63:61, expected ncand - 1
                                                          = 1``
Count bit 0 of queue entry 3 stuck at 0         8 of 11   ``CU 3 count 6 in result bits 63:61, expected ncand - 1
                                                          = 7``
Next result word with the head entry's count    1 of 11   ``CU 16 count 5 in result bits 63:61, expected ncand - 1
                                                          = 7`` in ``+test=result_full``
No read served in the first ``hclk`` cycle      11 of 11  ``CONFIG reads 00000000 in the first cycle after hresetn,
                                                          expected 00000110``, and no other
Workload run with CUs 9 to 16 of the edge case  1 of 1    ``no result with 1 candidates taken, the cases hold 1``
Results after a core reset not counted          1 of 1    ``no result taken after a core reset`` in
                                                          ``+test=core_reset``
``cases.patch`` with one result word edited     check     ``cases_patch: FAIL ... differs from a fresh
                                                          regeneration``
Model patch that also sets MID to 511           check     ``cases_patch: edge.org.hex: changed, only .cu.hex files
                                                          may change``
==============================================  ========  ==========================================================

Sign-off figures
----------------

The sign-off of the copy with ``--only design,bench`` (output in
``build/signoff/r13_bench``) and with ``--only coverage,mutants`` (output in
``build/signoff/r13_mut``) gave the figures in the following table.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Testbench, RTL                    every run       11 of 11 runs pass, 0.56 s of simulation
Cycles per CTU                    16,000          8,642 (``+test=workload``)
Line coverage                     90%             99.3% (1,012 of 1,019 lines)
Branch coverage                   90%             98.0% (449 of 458 branches)
Mutants caught, all modules       26 of 30        93.3% (28 of 30), one more proved equivalent
Mutants caught, control logic     14 of 20        100% (20 of 20), one set aside
================================  ==============  =====================================================

The lines and branches left uncovered are those of release 1.0. The two
surviving mutants are the two of section 7, and the testbench cannot catch
either at 16 lanes. No mutant of the draw lies in the logic added by release
1.3, which the variants above cover instead. The variant that gives the next
result word the head entry's count is caught by ``+test=result_full`` alone,
because only there are results taken back to back while neighbouring CUs
differ in their candidate count.

Release 1.4 bench
=================

In release 1.4 CONFIG bits 11:8 read REVISION = 2, and each REVISION bit is
driven by a tie cell of the kit (TIEHIx1 or TIELOx1) in ``sgpm_rev_id``.
Results keep ``ncand`` - 1 in bits 63:61 as in release 1.3. The spare-cell
islands (``sgpm_spare``) contain kit cells only, with every input on a TIELO,
and have no function. The release 1.4 testbench is a patch
(``r14/bench.patch``) applied after ``eco/r13/bench.patch`` in the copy of the
sources that ``make r14-src`` builds under ``build/r14/src``. The sign-off
configuration ``signoff/sgpm_r14.toml`` runs it with the plusargs of section
4.2.

Checks
------

The patch changes the two constants of the release 1.3 testbench given in the
following table, and every check of section 8.2 stays as it is.

============  ==================================  ==============================
Constant      Release 1.3                         Release 1.4
============  ==================================  ==============================
REVISION      1                                   2
CASE_DIR      ``build/eco_r13/src/tests/cases/``  ``build/r14/src/tests/cases/``
============  ==================================  ==============================

CONFIG is therefore expected as 0x00000210 at 16 lanes in the read whose
address phase is the first ``hclk`` cycle with ``hresetn`` high, after the
start and at the end of every run, in the reads of ``+test=registers`` and
after the fabric reset in ``+test=fabric_reset``. The release 1.4 copy applies
the same case patch as release 1.3, and its case files are equal to those of
``build/eco_r13/src``. The runs read them from their own copy, so they no
longer depend on ``make eco-r13-src``. The check of result bits 63:61, the
counts of results with one and eight candidates and the result after a core
reset are unchanged. The ``ncand seen`` line of each of the eleven runs gave
exactly the counts of the table in section 8.2.

Sign-off figures
----------------

The sign-off's function checks on ``signoff/sgpm_r14.toml`` (``signoff run
signoff/sgpm_r14.toml --only design,bench,coverage,mutants -j 4``, output in
``build/signoff/verif_r14``) gave the figures in the following table.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Design                            every item      14 of 14 items pass
Testbench, RTL                    every run       11 of 11 runs pass, 0.67 s of simulation
Cycles per CTU                    16,000          8,642 (``+test=workload``)
LATENCY                           22              16 in every run
Line coverage                     90%             99.3% (1,013 of 1,020 lines)
Branch coverage                   90%             98.0% (451 of 460 branches)
Mutants caught, all modules       26 of 30        93.3% (28 of 30), one more proved equivalent
Mutants caught, control logic     14 of 20        100% (20 of 20), one set aside
================================  ==============  =====================================================

The lines and branches left uncovered are those of release 1.0, in
``sgpm_gpm_weight`` and ``sgpm_pred``. The mutant proved equivalent inverts a
bit of a base row register of the weight unit, and the control mutant set
aside inverts the core reset value of ``base_valid`` in the same unit. No
mutant of the draw lies in ``sgpm_rev_id``, ``sgpm_spare`` or the CONFIG path
of ``sgpm_regs``, which the negative runs below cover instead. The gate-level
simulation ran in the whole sign-off of the layout (run record "Closure of
release 1.4"): every run passed on the synthesized and the final netlist from
three random starts and from all ones (22 of 22).

Surviving mutants
-----------------

The two survivors are those of releases 1.0 and 1.3 (section 7), and no test
within the rules of the testbench can catch either.

* ``sgpm_latency_check.sv`` line 50 inverts bit 7 of the time-stamp counter
  ``now`` at the input of its increment. The counter then steps by 0x81, so
  an age of an even count of cycles is still measured correctly. Every
  latency is 16 at 16 lanes, because the pipeline after the issue point never
  stalls. The bound assertion would fail at the first odd age, but mutants run
  without assertions. Only the latency of 17 at 8 lanes shows it, and the
  testbench must not override ``LANES``.
* ``sgpm_pred.sv`` line 69 holds bit 5 of the negative angle of modes 35 to 49
  at 1 in the slot order (``order_next``). These angles lie between -29 and
  -1, whose 7-bit codes have bit 5 set already, and the slot order uses only
  the sign. No output changes for any input, but the proof did not finish in
  the time the command allows.

Coverage exclusions
-------------------

``signoff/sgpm_r14.toml`` has no coverage exclusion. A first run of the same
checks, with exclusions of ``sgpm_spare`` and ``sgpm_rev_id``, failed coverage
with ``exclude/sgpm_spare: this exclusion matches 0 points``, because a module
of kit-cell instances alone gives no coverage point. The
exclusion of ``sgpm_rev_id`` matched its tie select (line 26), which every run
reaches in both arms, because bit 1 takes the TIEHI and bits 0, 2 and 3 the
TIELO. A coverage run without either exclusion, from a copy of the
configuration (output in ``build/signoff/verif_r14_noexclude``), passed with
the coverage figures of the table above. Both entries were then removed.

Negative runs
-------------

Each broken input was a scratch copy of the release 1.4 RTL under
``build/signoff/tmp``, run by the sign-off with ``--only bench`` from a copy of
the configuration that differs only in its design file. The sign-off's build
of the testbench ends a run at its first ``$error``, so each run gives one
message. The results are given in the following table.

==============================================  ========  ==========================================================
Input                                           Failed    Message
==============================================  ========  ==========================================================
REVISION = 1 in ``sgpm_regs`` (CONFIG 0x110)    11 of 11  ``CONFIG reads 00000110 in the first cycle after hresetn,
                                                          expected 00000210``
REVISION bit 1 on its TIELO (CONFIG 0x010)      11 of 11  ``CONFIG reads 00000010 in the first cycle after hresetn,
                                                          expected 00000210``
Count written as ``ncand``, not ``ncand`` - 1   11 of 11  ``CU 0 result 000e006010800626, expected
                                                          e00e006010800626`` in ``+test=workload``, the
                                                          64-bit compare of CU 0 in every run
==============================================  ========  ==========================================================

The project's simulator, which goes on after an error, ran the first two
copies in ``+test=registers``, ``+test=fabric_reset`` and ``+test=workload``.
Every CONFIG check of each run failed (six, four and three) and no other
check did, for example ``CONFIG after the fabric reset: register 018 reads
00000010, expected 00000210 (mask ffffffff)``. The unbroken copy passed the
same three runs in the same set-up.

Reset from X
------------

The RTL of release 1.4 instantiates kit cells besides the ICG (TIEHIx1,
TIELOx1, DFFHQNx1, INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1 and XOR2x1).
``scripts/reset_xcheck.py`` finds them in the RTL and, given ``--liberty``,
builds their models from Liberty as for the netlist and adds them to the RTL
simulation. Without ``--liberty`` it then fails with ``the RTL instantiates 10
kit cells ...: their models need --liberty``. Before this change the patched
RTL did not elaborate (``no module, interface, program or primitive is named
TIEHIx1_ASAP7_75t_L``). The only kit cell of release 1.0's RTL is the ICG, so
its simulation is unchanged. ``make CHECK_DB=build/layout/6_final.odb xcheck``
gave a report equal byte for byte to the one before the change, and ``make
xcheck-selftest`` still fails as designed, also with an equal report.

The check was run by hand on the patched RTL with the arguments that ``make -n
r14-xcheck`` prints, without ``--netlist``, because release 1.4 has no final
layout yet. Its results are given in the following table beside those of
release 1.0's RTL.

======================================  ===============================  ===============================
Sample                                  Release 1.0 RTL                  Release 1.4 RTL
======================================  ===============================  ===============================
Readies and ``res_valid``               64 samples each, none unknown    64 samples each, none unknown
``ahb_hreadyout`` and ``ahb_hresp``     46 samples each, none unknown    46 samples each, none unknown
ID (0x000)                              5347504d                         5347504d
CTRL to LATENCY (0x004 to 0x014)        00000000                         00000000
CONFIG (0x018)                          00000010                         00000210
Verdict                                 ``rtl: PASS``                    ``rtl: PASS``
======================================  ===============================  ===============================

The spare flops have no reset and stay unknown, but they drive nothing. On
the final layout, ``make r14-xcheck`` ran the same check on the RTL and on the
final netlist, and both passed with CONFIG at 00000210.

Release 1.5 bench
=================

In release 1.5 STATUS bit 4 is ERROR_ANY, 1 while any ERROR bit is 1, and
CONFIG reads 0x00000310 (REVISION 3). The release 1.5 testbench is a patch
(``eco/r15/bench.patch``) applied after ``r14/bench.patch`` in the copy of the
sources that ``make r15-src`` builds under ``build/r15/src``. The
configurations ``signoff/sgpm_r15.toml`` and ``signoff/sgpm_r15_1000.toml``
run it with the plusargs of section 4.2. The block's copy under
``build/r14/src`` applies the same patches, and its runs, those of
``signoff/sgpm_r14.toml`` and ``signoff/sgpm_r14_1000.toml``, read the case
files from ``build/r15/src`` too: ``make r14-src`` and ``make compact-src``
build that copy with their own.

Checks
------

The testbench keeps the ERROR bits it expects at every point in
``error_bits`` and derives the expected STATUS bit 4 from it. Every STATUS
check now takes bit 4 in its mask, and a check whose mask leaves it out
fails. The read after traffic, right after ERROR reads its expected bits,
expects 0x11 where those bits are not all 0. The checks added are given in
the following table.

=========================  =================================================================
Check                      Stimulus and expected result
=========================  =================================================================
Bit 4 at every read        each STATUS read against ``error_bits``, in every run
Each bit alone             MODE, SLOT and POSITION from CUs 2, 3 and 4 of the register case,
                           SEQUENCE from a lone candidate beat, SIZE from CU 37 of the edge
                           case. Each is read alone with ERROR_ANY at 1, the other four bits
                           are written with 1 and ERROR_ANY stays 1, and its own clear
                           brings ERROR_ANY to 0 in the first read after the write
Last clear                 all five bits set, kept through a core reset, then cleared one at
                           a time. ERROR_ANY reads 1, 1, 1, 1 and 0
Clear meets an event       CU 2 run 32 times while 0x1F is written to ERROR every third or
                           fourth ``hclk`` cycle, drawn at random. STATUS is read right after
                           each clear and judged against the ERROR read that follows. The
                           run fails unless the event wins at least once
Core reset                 every STATUS read during a core reset checks bits 31:4
``hresetn``                ERROR set to 0xE, then ``hresetn`` pulsed. STATUS bits 31:4 read 0
                           in the first cycle after release, then ERROR 0 and CONFIG
CONFIG                     0x00000310 in the first ``hclk`` cycle after ``hresetn`` and later
=========================  =================================================================

In the register run the clears met 16 MODE events in 400 clears, and the
event won 7 times. The register run is 10,188 ``clk`` cycles long, against
4,537 in release 1.4.

Sign-off figures
----------------

The sign-off's function checks on ``signoff/sgpm_r15.toml`` (``--only
design,bench``, ``--only coverage`` and ``--only mutants``, each with ``-j 4``
and its own output folder) gave the figures in the following table.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Design                            every item      14 of 14 items pass
Testbench, RTL                    every run       11 of 11 runs pass, 0.56 s of simulation
Line coverage                     90%             99.3% (1,013 of 1,020 lines)
Branch coverage                   90%             98.0% (451 of 460 branches)
Mutants caught, all modules       26 of 30        93.3% (28 of 30)
Mutants caught, control logic     14 of 20        100% (20 of 20), one set aside
================================  ==============  =====================================================

The two survivors are those of release 1.0 (section 7). The draw has one
mutant in ``sgpm_regs`` and none in the new term, so the negative runs below
cover the term instead.

Negative runs
-------------

``make r15-bench-negative`` (``eco/r15/bench_negative.sh``) applies each
variant of the following table to a scratch copy of the release 1.5 sources
and runs the register and edge runs. It runs the unchanged copy first, which
must pass, and fails when a variant passes, is not applied or gives no
verdict. Every variant failed, in 5 s in all.

========================================  ===========  ====================================================
Variant                                   Runs failed  First failing check
========================================  ===========  ====================================================
Release 1.4 RTL                           2 of 2       CONFIG reads 0x00000210
ERROR_ANY held at 0                       2 of 2       STATUS after traffic
``&error`` in place of ``|error``         2 of 2       STATUS after traffic
One ERROR bit left out (five variants)    1 of 2 each  that bit alone, or the lone candidate beat for bit 0
Term on ERROR's word                      2 of 2       ERROR after traffic reads 0x1E
Term on every word                        2 of 2       CU_COUNT reads 16
Bit 5 in place of bit 4                   2 of 2       STATUS reads 0x21
A clear that wins over the event          1 of 2       no MODE event met a clear
========================================  ===========  ====================================================

Weaknesses
----------

* The clear that meets an event depends on timing. Over ``hclk`` periods of
  2.0 to 6.0 ns and seeds 2 to 13 the fewest meetings were 5, and a fixed
  spacing of three cycles met none at 3.0 and 4.0 ns, so the spacing is
  drawn at random.
* A bit that is set and stays set through a clear of another bit in the same
  cycle is not arranged, because that needs the snapshot timing, which the
  testbench does not read from inside the design.
* ``poll_reg`` takes the first read that matches, so a bit 4 that is wrong
  for a short time only is caught by the single reads that follow an ERROR
  poll and by the first read after each clear.
* The CUs that raise the events are fixed by the locked case files.

Release 2.0 bench
=================

Release 2.0 is the compact derivative of the block. It has the function of
release 1.5 in a new outline, and CONFIG reads 0x00000410 (REVISION 4), with
bit 2 of ``sgpm_rev_id`` (CONFIG bit 10) moved to the TIEHI of its pair. The
release 2.0 testbench is a patch (``compact/bench.patch``) applied after
``eco/r15/bench.patch`` in the copy of the sources that ``make compact-src``
builds under ``build/compact/src``. The configurations
``signoff/sgpm_compact_1100.toml`` and ``signoff/sgpm_compact.toml`` run it
with the plusargs of section 4.2.

Checks
------

The patch changes one constant of the release 1.5 testbench, given in the
following table.

============  ===========  ===========
Constant      Release 1.5  Release 2.0
============  ===========  ===========
REVISION      3            4
CONFIG_VALUE  0x00000310   0x00000410
============  ===========  ===========

CONFIG_VALUE is derived from REVISION and is not edited. No run, seed,
plusarg, time limit or check of the locked testbench or of the patches of
releases 1.3 to 1.5 is removed or loosened, and the runs of the copy's
``design.json`` are those of release 1.5. ``CASE_DIR`` is left at
``build/r15/src/tests/cases/``, so the runs read the case files of the
release 1.5 copy, which are equal to those of ``build/compact/src``. The
model of release 2.0 sets REVISION 4, and ``eco/r13/cases_patch.sh --check``
with the model patches of releases 1.3 to 2.0 regenerates the case files of
``eco/r13/cases.patch`` exactly (281 result words in 10 files, bits 63:61
only).

Sign-off figures
----------------

``make compact-bench-full`` (``signoff run signoff/sgpm_compact_1100.toml
--only design,bench,coverage,mutants -j 4``, output in
``build/signoff/compact_bench_full``) gave the figures in the following
table. ``make ci-compact-sources`` gave the same design and testbench
figures with ``--only design,bench``.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Design                            every item      14 of 14 items pass
Testbench, RTL                    every run       11 of 11 runs pass, 0.97 s of simulation
Cycles per CTU                    16,000          8,642 (``+test=workload``)
LATENCY                           22              16 in every run
Line coverage                     90%             99.3% (1,013 of 1,020 lines)
Branch coverage                   90%             98.0% (451 of 460 branches)
Mutants caught, all modules       26 of 30        93.3% (28 of 30), one more proved equivalent
Mutants caught, control logic     14 of 20        100% (20 of 20), one set aside
================================  ==============  =====================================================

Every run printed the same lines as in the release 1.5 sign-off, apart from
the simulator's own lines. The register run is 10,188 ``clk`` cycles long
and its clears met 18 MODE events in 405 clears, of which the event won 12.
The lines and branches left uncovered are those of release 1.0, in
``sgpm_gpm_weight`` and ``sgpm_pred``.

The mutant draw is that of release 1.5, mutant for mutant, and only the line
of mutant 6 in ``sgpm_regs`` has moved by one. The two survivors are those of
release 1.0 (section 7): mutant 17 in ``sgpm_latency_check``, which only
8 lanes show, and mutant 26 in ``sgpm_pred``, which is equivalent. Release 2.0
changes a constant only, so no survivor lies in changed code and no test is
added for them. No mutant of the draw lies in ``sgpm_rev_id`` or on the
CONFIG path, which the negative run below covers instead.

Negative run
------------

``make compact-bench-negative`` (``compact/bench_negative.sh``) runs the
release 2.0 testbench on two designs, in the project's simulator. It takes
the runs of ``+test=registers`` and ``+test=fabric_reset``, whose own checks
read CONFIG beside the reads at the start and end of every run. The
unchanged release 2.0 design runs first and must pass. The RTL of the release
1.5 copy (``build/r15/src``, REVISION 3) runs next, and every run must fail
on checks that name CONFIG and on no other check. The script fails when the
positive run does not pass, when the negative run passes or fails elsewhere,
or when a run gives no verdict. It also checks that the two copies' RTL
differs in ``sgpm_regs.sv`` alone. The results are given in the following
table.

==============================  ========  ===========================================================
Design                          Result    First failing check
==============================  ========  ===========================================================
Release 2.0, REVISION 4         2 pass    none
Release 1.5, REVISION 3         2 fail    ``CONFIG reads 00000310 in the first cycle after hresetn,
                                          expected 00000410``
==============================  ========  ===========================================================

The register run failed seven CONFIG checks and the fabric reset run four,
and no other check failed. The whole run takes 2 s, and about 5 s from make.
``make compact-bench-negative-selftest`` swaps the two designs, and both are
then reported as misses. With ID_VALUE planted wrong in the copy's
testbench, the script failed with two misses, the second as ``2 fail
elsewhere``.

Weaknesses
----------

The testbench is that of release 1.5 with one constant changed, so the
weaknesses of section 10.4 remain. In addition, the following apply.

* The runs read their case files from ``build/r15/src``, so every target
  that runs the release 2.0 testbench also needs ``make r15-src``, which
  ``make compact-src`` runs.
* The function checks ran on the RTL only. The gate-level runs belong to the
  sign-off of the layout. ``signoff/sgpm_compact.toml``, which names the same
  design and testbench, was not run with these checks.
* The negative run compares REVISION 3 with REVISION 4 only. Variants with
  another REVISION bit on the wrong tie are not run.

Release 2.1 bench
=================

Release 2.1 is release 2.0 with 14 register clock gates and REVISION 5
(CONFIG 0x00000510, bits 8 and 10 on their TIEHI). Its testbench is a patch
(``lowpower/bench.patch``) applied after ``compact/bench.patch`` in the copy
that ``make lowpower-src`` builds under ``build/lowpower/src``. The patch
changes REVISION from 4 to 5 and nothing else, and CONFIG_VALUE follows from
it. No run, seed, plusarg, time limit or check of the locked testbench or of
the earlier patches is removed or loosened. The runs still read their case
files from ``build/r15/src``.

Sign-off figures
----------------

``make lowpower-bench-full`` (``signoff run signoff/sgpm_lowpower_1100.toml
--only design,bench,coverage,mutants -j 4``) gave the figures in the
following table.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Design                            every item      14 of 14 items pass
Testbench, RTL                    every run       11 of 11 runs pass
Cycles per CTU                    16,000          8,642 (``+test=workload``)
LATENCY                           22              16 in every run
Line coverage                     90%             99.3% (1,025 of 1,032 lines)
Branch coverage                   90%             96.4% (450 of 467 branches)
Mutants caught, all modules       85%             93.3% (28 of 30), one more proved equivalent
Mutants caught, control logic     70%             95% (19 of 20), two proved equivalent, one set aside
================================  ==============  =====================================================

Of the 17 branches left uncovered, seven are release 1.0's in
``sgpm_gpm_weight`` and one in ``sgpm_pred``. The other nine are the hold
arms of registers behind the new gates (for example ``else if (snap_load)``
in ``sgpm_status_xfer``), which the gate opens only when the condition is
true, so they cannot be reached. The survivors of the whole draw are release
1.0's mutants 17 and 26. The control draw has a new survivor, mutant 103:
``measured_valid && measured > latency_max`` stuck at 1 in
``sgpm_latency_check``. Behind its gate, ``measured`` loads only with a cost,
so the mutant keeps the last latency rather than the largest, and every
candidate of the bench's workload has the same latency. It gets a unit test
of its own (below).

Gate checks
-----------

A gate enable held open is equivalent at the ports, and a gate that drops a
reset term shows only after a core reset, so the following own checks stand
beside the bench. Each was seen to fail on a bad input.

* ``make lowpower-gate-activity`` (``lowpower/gate_activity.py``) runs the
  workload on the patched RTL and counts each gate's open cycles. Each new
  gate must match the share that the breakdown expects from release 2.0's
  RTL (``lowpower/gates.tsv``) within 0.1 points, and none may be open in
  every cycle. All 14 matched exactly, from 1.0% to 70.3% of 17,714 cycles.
  Its self-test ties ``u_status_xfer.u_snap_gate`` open, which fails as open
  in every one of the 17,714 cycles.
* ``make lowpower-gate-fanin`` (``lowpower/gate_fanin.py``) traces every gate
  enable to flops, macros and ports on the synthesized or the final netlist,
  with ``scan_en`` and ``test_mode`` at 0. No enable of the 90 reaches a port
  but release 1.0's ``u_org_queue.u_edge_gate``, listed with ``org_valid``.
  The ``rst_n`` bypass of ``u_core_reset`` reaches the reset terms only
  through ``test_mode``. Its self-test plants ``res_ready`` into an enable
  (``ENA depends on handshake port res_ready``), an unparsed line, an
  unknown cell, an empty file and a netlist without gates.
* ``make lowpower-bench-negative`` (``lowpower/bench_negative.sh``) runs the
  2.1 testbench on the 2.0 design, which fails on CONFIG alone
  (``CONFIG reads 00000410 in the first cycle after hresetn, expected
  00000510``), and the core reset run on copies of the RTL without
  ``core_rst`` in one gate's enable. The copy of ``u_count_gate`` fails
  (``CU_COUNT since the last core reset: register 010 reads xxxxxxxx,
  expected 00000006``). The copies of ``u_total_gate`` and ``u_max_gate``
  pass the bench and are listed as its misses: no core reset lands while
  the sum is partial, and every candidate has the same latency.
* ``make lowpower-reset-random`` (``lowpower/reset_random.sh``) runs the
  core reset run on a netlist built with every flop, gate latch and memory
  started at random, one seed a run. The final netlist passes in 3 of 3
  seeds. The netlist of the ``u_count_gate`` copy fails in 3 of 3
  (``CU_COUNT ... reads 62f12c4e, expected 00000005``), and
  ``make lowpower-reset-random-faults`` sees the ``u_total_gate`` and
  ``u_max_gate`` copies fail in 3 and 4 of 6 seeds.
* ``make lowpower-latency-unit`` (``lowpower/latency_check_tb.sv``) drives
  ``sgpm_latency_check`` alone with candidates of varied latency and core
  resets at random, and compares LATENCY with the largest latency since the
  last reset in every cycle. It passes 6 of 6 seeds on 2.1's and on 2.0's
  module, and fails all 6 on mutant 103 and on the copy without the reset
  term in ``u_max_gate``.

Weaknesses
----------

* The bench cannot see a reset term missing from ``u_total_gate`` or
  ``u_max_gate``. The random start catches them in only some seeds, so a
  later change there is covered by the seed count.
* The gate activity check compares open shares on the RTL, not on the
  netlist, and a gate that drops a needed load shows only as a bench failure.
* The unit test's model takes LATENCY to follow a cost by two edges exactly.

Release 3.0 bench
=================

Release 3.0 is release 2.1 with the prediction buffer in two 256-word RAMs,
``LANES`` 8 and REVISION 6 (CONFIG 0x00000608, bits 9 and 10 on their
TIEHI). Its testbench is a patch (``deep/bench.patch``) applied after
``lowpower/bench.patch`` in the copy that ``make deep-src`` builds under
``build/deep/src``. The patch changes REVISION from 5 to 6 and the default
``LANES`` from 16 to 8, and nothing else. CONFIG_VALUE and the expected
LATENCY (17 at 8 lanes, checked exactly) follow from them. No run, seed,
plusarg, time limit or check of the locked testbench or of the earlier
patches is removed or loosened, and the runs still read their case files
from ``build/r15/src``.

Assertions
----------

The buffer's new assertions run in every testbench run:

* ``a_read_write`` in ``sgpm_ram_256x256`` fails any cycle in which a RAM
  sees a read and a write,
* ``a_ownership`` in ``sgpm_pbuf`` fails any write by the predictor to a set
  that the read issue still holds (running CU, waiting CU, or the B read
  still pending after the pop),
* ``a_read_pace`` in ``sgpm_pbuf`` fails an A read in the cycle of a B read,
  which the pace of one word every two cycles rules out.

The existing checks of ``sgpm_latency_check`` (bound, orphan cost, room) and
``sgpm_blend`` (words two cycles apart) keep running with the new stage
counts.

Sign-off figures
----------------

``signoff run signoff/sgpm_deep.toml --only design,bench,coverage,mutants
-j 4`` on the patched RTL gave the figures in the following table.

================================  ==============  =====================================================
Check                             Limit           Result
================================  ==============  =====================================================
Design                            every item      14 of 14 items pass
Testbench, RTL                    every run       11 of 11 runs pass, 20 s of the 40 s allowed
Cycles per CTU                    16,000          13,658 (``+test=workload``)
LATENCY                           22              17 in every run
Line coverage                     90%             99.3% (1,064 of 1,071 lines)
Branch coverage                   90%             96.6% (477 of 494 branches)
Mutants caught, all modules       85%             93.3% (28 of 30)
Mutants caught, control logic     70%             75% (15 of 20)
================================  ==============  =====================================================

The time-stamp mutant of ``sgpm_latency_check`` (mutant 16, bit 7 of
``now`` inverted before the increment, a step of 0x81) is caught by
``+test=misaligned``, since LATENCY is now odd. It survived every earlier
release. The survivors and what covers each are given in the following
table.

======  =======  ===================================================  ==================================================
Mutant  Draw     Change                                               Cover
======  =======  ===================================================  ==================================================
1       all      ``u_weight.base_row1`` bit 2 inverted                equivalent: every column step of the 64 splits is
                                                                      a multiple of 8, and the weight reads level bits
                                                                      5:3 and up; ``make deep-weight-unit-selftest``
                                                                      runs all 10,752 rows with it and sees no mismatch
25      all      ``u_pred.order_next`` bit 5 stuck at 1               release 1.0's second survivor, which changes no
                                                                      output (section "Known weaknesses")
90      control  ``core_rst`` stuck at 1 in ``u_total_gate``'s        the gate held open, equivalent at the ports
                 enable
93      control  ``measured_valid`` stuck at 1 in                     the gate held open, equivalent at the ports
                 ``u_max_gate``'s enable
98      control  ``job_push`` stuck at 0 in the handover wait         equivalent at 8 lanes: the pop is a fire, and the
                 after a pop                                          pace holds the issue in the next cycle whether or
                                                                      not the wait is set
104     control  the maximum's condition stuck at 1                   ``make deep-latency-unit-max`` fails in 6 of 6
                                                                      seeds
108     control  ``u_weight.base_valid`` reset value inverted         equivalent: the weights it loads after a reset are
                                                                      loaded again before the first operands arrive
======  =======  ===================================================  ==================================================

Of the 17 branches left uncovered, seven are release 1.0's in
``sgpm_gpm_weight`` and one in ``sgpm_pred``, and nine are hold arms behind
the gates of release 2.1, as in 2.1.

These figures are from the RTL before the freeze.

Survivors of the frozen RTL
---------------------------

The whole sign-off on the frozen RTL and its first full pass (run record
"First full pass of release 3.0") drew its mutants again and caught 96.7% of
all (29 of 30) and 95% of the control mutants (19 of 20), with 99.3% of lines
and 96.5% of branches covered. Every mutant that it did not count as caught
was read against the RTL, with its verdict in ``mutants/mutants.csv`` and its
last run in ``mutants/runs``. They are given in the following table. Two are
survivors, four were replaced by the sign-off's own proof of equivalence, and
two were set aside as changes that no output uses.

======  =======  ==========  ================================================  ================================================
Mutant  Draw     Verdict     Change                                            Review
======  =======  ==========  ================================================  ================================================
1       all      equivalent  ``u_weight.base_row1`` bit 2 inverted             Equivalent. Every column step of the 64 splits
                                                                               is a multiple of 8, and the weight reads level
                                                                               bits 5:3 and up. ``make
                                                                               deep-weight-unit-selftest`` runs all 10,752
                                                                               rows with it and sees no mismatch.
25      all      survived    ``u_pred.order_next`` bit 5 stuck at 1 for the    Equivalent. The angles of modes 35 to 49 lie
                             negative angles                                   between -29 and -1, whose 7-bit codes have
                                                                               bit 5 set already, and the slot order uses
                                                                               only the sign. It is release 1.0's second
                                                                               survivor (section "Known weaknesses"), and the
                                                                               proof did not finish in the time allowed.
90      control  equivalent  ``core_rst`` stuck at 1 in the enable of          Equivalent. The gate of the SATD total is held
                             ``u_total_gate``                                  open, and the total register is loaded only
                                                                               under ``pair_valid``'s own select, so an
                                                                               open gate loads the value it holds.
93      control  equivalent  ``measured_valid`` stuck at 1 in the enable of    Equivalent for the same reason: the maximum
                             ``u_max_gate``                                    register's own condition decides what it
                                                                               loads, and the gate only saves power.
98      control  equivalent  ``job_push`` stuck at 0 in the handover wait      Equivalent at 8 lanes. The pop that the wait
                             after a pop                                       follows is a fire, and the pace of one word
                                                                               every two cycles holds the issue in the next
                                                                               cycle whether or not the wait is set.
104     control  survived    the maximum's condition stuck at 1, so the        Killed by a better test. At the ports every
                             maximum takes every measured latency              latency is 17, since the pipeline after the
                                                                               issue never stalls, so the last latency equals
                                                                               the largest in every bench run. ``make
                                                                               deep-latency-unit-max`` drives latencies of 1
                                                                               to 22 into the module alone and fails 6 of 6
                                                                               seeds on it.
108     control  set aside   ``u_weight.base_valid`` reset value inverted      Equivalent. The weights it loads after a reset
                                                                               are loaded again before the first operands
                                                                               arrive, so no result uses them.
112     control  set aside   the reset of ``u_pbuf.a_stage`` removed           Equivalent. ``a_stage`` only enables the clocks
                                                                               of the A-hold and group select registers. The
                                                                               issue is held in reset with the core, so
                                                                               ``pr_en`` is 0 and shifts zeros into the three
                                                                               stages. A stage left set by a reset shorter
                                                                               than three cycles loads data registers whose
                                                                               contents no result uses before the first A
                                                                               read after the reset reloads them.
======  =======  ==========  ================================================  ================================================

No survivor is left unexplained, and the design and the draw were not
changed for any of them.

Unit tests
----------

* ``make deep-latency-unit`` (``deep/latency_check_tb.sv``) drives
  ``sgpm_latency_check`` alone with candidates of every latency from 1 to 22
  and core resets at random, with the reference taking the stamp one cycle
  after the issue of the last word. It passes 6 of 6 seeds on the 3.0
  module. ``make deep-latency-unit-lowpower`` fails all 6 on release 2.1's
  module, whose stamp at the issue reads every latency one cycle long;
  ``make deep-latency-unit-mutant`` fails all 6 on the time stepped by 0x81
  (for example ``latency_max 149, model 21``), and
  ``make deep-latency-unit-max`` all 6 on mutant 104.
* ``make deep-weight-unit`` (``deep/weight_tb.sv``, expected weights from
  the model by ``deep/weight_table.py``) runs ``sgpm_gpm_weight`` at 8 lanes
  through every split, size and word, 10,752 rows of eight weights, and
  passes. Its self-test plants mutant 1, which passes the whole table, and
  ``base_row0`` bit 3 inverted, which fails 2,054 rows.
* ``make deep-macro-pins`` (``deep/macro_pins.py``) compares the ports of
  the kit's Verilog of the 256x256 and of the project's model with the LEF's
  signal pins (6 pins, 523 bits, equal) and reports that the kit's write
  merges the new word into the old one. Its self-test fails each of 10 bad
  inputs, among them a LEF without ``we_in`` and an empty model.
* ``make deep-macro-read`` (``deep/macro_read_tb.sv``) runs the kit's model
  of the 256x256, renamed in a copy, beside the project's model on random
  reads, writes, idle cycles and unknown controls, and compares ``rd_out``
  in four states in every cycle, and against the testbench's own copy of
  the words. Both memories start from the same random words and every write
  only sets bits, so the kit's merging write and the model's replacing write
  store the same word. Four seeds of 20,000 cycles pass with no mismatch,
  with 8,662 to 9,160 reads (2,346 to 2,642 of them after an idle cycle),
  4,275 to 4,798 writes and 41 to 51 corruptions of the whole memory by an
  unknown control. The self-test holds ``rd_out`` in idle cycles, as the
  first model did, and fails all four seeds on the idle cycles.
* ``make deep-gate-activity`` runs release 2.1's open-cycle check of every
  register clock gate (``lowpower/gate_activity.py``) on 3.0's workload at 8
  lanes (27,825 cycles), against ``deep/gates.tsv``, which ``make
  deep-gate-table`` (``deep/gate_table.py``) writes from the enables. All
  134 gates pass within 0.1 points. The check's own messages still speak of
  release 2.0's enables, which here means the table. The buffer's new gates
  open as follows: write 3,100 and 3,124 cycles (one a write), read 10,968
  and 10,724 (one a read, A and B), hold 6,224 and 6,208 (one an A read),
  select 12,432. The B-address gate opens on every A read (12,432 cycles),
  while its registers are used only after the 9,260 A reads whose slots
  differ, so it opens 3,172 cycles more than it must (about 2 uW). The
  self-test ties the snapshot gate open and fails it alone.

Negative runs
-------------

``make deep-bench-negative`` (``deep/bench_negative.sh``) runs the 3.0
testbench on the 3.0 design (11 of 11 runs pass) and on four designs that
must fail:

* release 2.1's design: every run fails first on CONFIG (``CONFIG reads
  00000510 in the first cycle after hresetn, expected 00000608``). The only
  other failures are LATENCY reading 16 where 17 is expected, since that
  design runs 16 lanes,
* a copy with ``PBUF_LATENCY`` left at 3 (review item K1): the workload fails
  on its results (``CU 0 result e002004580Xxxxxx, expected
  e00e006010800626``),
* a copy whose issue releases a set at the first word of its last candidate
  (review item K3): the workload fails on ``sgpm_pbuf: write to set 0, which
  the read issue still holds``, followed by the same-cycle assertion. The
  copy changes the release and the register that names the released set,
  two lines of ``sgpm_issue``. With the release alone changed, the register
  names the previous CU's set, and the copy fails only on throughput,
* a copy whose channel read register is clocked in every cycle (the enable
  of ``u_read_gate`` tied to 1), so that it also takes the RAM's output in a
  cycle after no read: the workload fails on its results (``CU 2 result
  e10a001870Xxxxxx, expected e10c0067b280061c``). With the RAM model of the
  first sources, which held ``rd_out`` when not read, this copy passed the
  workload, so that model hid the fault.

Each copy is checked to differ from the 3.0 RTL in exactly its lines. The
self-test swaps the unchanged design into each negative slot, which must be
reported as a miss, and a missing input stops the script.
``make deep-cases`` regenerates the case files from the 3.0 model and
compares them with the committed patch, and runs the model's tests in the
copy (93 pass, among them CONFIG 0x00000608).

Weaknesses
----------

* The project's model of the 256x256 reads as the kit's does: ``rd_out``
  is X after a cycle with ``ce_in`` low, a write cycle reads the old word,
  and an unknown control makes every word unknown. Only its write differs,
  replacing the word where the kit's model merges it. The bench passes its
  11 runs and the four-state reset passes on it. The bench runs in a
  two-state simulator in the sign-off, where X reads as a value, so the
  four-state runs of ``make deep-bench-negative`` and ``make xcheck`` are
  the ones that show an X reaching a result.
* The B-address gate opens on every A read, 3,172 cycles more than its
  registers need on the workload. The RTL is frozen and the cost is about
  2 uW, so it stays.
* Scan shift opens every gate, so the read registers take the RAM's X in
  shift. No functional run covers it, and the scan chains are checked by
  the shift simulation only.

Release 3.1 port comparison
===========================

Release 3.1 must behave at the ports exactly as release 3.0, cycle for
cycle, with only the REVISION field of CONFIG changed (0x00000708 against
0x00000608). Its testbench is 3.0's with REVISION 7 (``area/bench.patch``),
and ``make area-compare`` (``area/compare.py``) runs it on both designs at
once.

Method
------

The comparison copies 3.0's RTL with the prefix ``ref30_`` on every module
and package and renames 3.1's top ``rel31_sgpm``. A wrapper named ``sgpm``
(``area/compare/sgpm_compare.sv``) instantiates both on the same inputs and
drives the testbench from 3.1's outputs, so the testbench also checks 3.1
against the model. Every output bit is compared with ``!==``, one femtosecond
after each output change and after every rising edge of ``clk`` and
``hclk``, so an X on one side only is a mismatch. Only ``ahb_hrdata[11:8]``
is set aside, and only in the data phase of a CONFIG read, where it must read
6 on 3.0 and 7 on 3.1. The first mismatch stops the run with its cycle, port
and both values.

A run passes only with exit code 0, one ``BENCH PASS``, one ``compare:
PASS`` line and no error line. A missing file, a compile error or a time-out
of 120 s fails it. The comparison also checks that both copies have
``LANES`` 8, the REVISIONs 6 and 7, the same nine output ports and the same
macro models.

Runs
----

The comparison runs the testbench's 11 plusarg sets and a twelfth run of
the SATD's bound CUs. The bound run (``+test=stalls +seed=9``) reads a case
file that the script writes with 3.1's case generator. It holds nine CUs
(8x8, 16x16 and 32x32, each in three patterns) with every neighbour 0 and
available, so every prediction is 0, and originals of 0 and 1023 in the
following patterns (r and c the row and column bits in the 8x8 block):

========  =====================================================  ==========
Pattern   Originals at 1023                                      Sum
========  =====================================================  ==========
group     rows 0 to 2 and 4 to 6                                 98,208
pair      rows 0 to 2 and the even columns                       139,128
block     where (r0 c0) xor (r1 c1) xor (r2 c2) is 0             294,624
========  =====================================================  ==========

The script asserts these sums in the SATD's own order and the model's
costs, up to 4,713,984 for the 32x32 block pattern. On the design as built
all 12 runs are identical at the ports (27,825 ``clk`` cycles in the
workload, 46,789 in ``result_full``, 3,303 in the bound run), in about 6 s.

Negative copies
---------------

``make area-compare-negative`` first runs the bound run on 3.1 as built,
which must pass, then three copies of 3.1, each with one SATD sum a bit
narrower, in one line of ``sgpm_satd.sv``. Each copy must pass the 11
testbench runs and fail the bound run on ``res_data`` with the expected
cost. It runs outside CI.

========  ======================  =============================================
Copy      Change                  First mismatch in the bound run
========  ======================  =============================================
group_16  group sum 16 bits       cycle 210, cost 98,208 read as 32,672
pair_17   pair sum 17 bits        cycle 218, cost 139,128 read as 8,056
cost_22   CU cost 22 bits         cycle 3,281, cost 4,713,984 read as 519,680
========  ======================  =============================================

Every narrowed copy passes the 11 testbench runs, so only the bound CUs
reach these widths. A copy that is not narrowed is reported as a miss.

Sign-off figures
----------------

The whole sign-off of the frozen RTL (run record "Release 3.1 trials and
first full pass") passed the bench's 15 items, with 13,658 cycles per CTU and
LATENCY 17, line and branch coverage of 99.3% and 96.5%, and mutants of
96.7% and 95% (control). It drew the same 56 mutants as release 3.0's record
run with the same verdicts, some caught by another run, so the survivors are
3.0's: 25 and 104, with 108 and 112 set aside by rule, each reviewed in
section "Survivors of the frozen RTL". The four-state reset passes on the RTL
and on the final netlist with CONFIG 0x00000708 (``make area-checks``).

Weaknesses
----------

* The negative copies change only the SATD. No copy aims at another output
  port, and the other ports' comparison is shown to fail only by a run of
  3.0 against itself, which stops at the first CONFIG read on the REVISION
  check.
* The comparison runs the RTL of both releases. The netlists are compared
  with their RTL by equivalence and by the four-state reset check, not by
  this comparison.


Predictor rate testbench
========================

The angular predictor must write eight samples per cycle for negative angles
as for the others. The sign-off's testbench measures the cycles per CTU of the
sustained workload but not the rate of one unit, so a testbench of its own
(``tb/rate/sgpm_rate_tb.sv``) holds it, beside the sign-off's testbench,
which it leaves as it is.

Method
------

Every port is always ready and ENABLE is 1. Each stream is fourteen CUs of
one size, each with four angles and one candidate, sent back to back: a
header and candidate beat 0, ceil((4N+1)/8) neighbour beats and N x N / 16
original beats, one beat per cycle as the engine takes them. Stream A takes
its modes from 2 to 18 and 50 to 66 (angle 0 or more) and stream B from 19 to
49 (negative angles, modes 19 and 49 with angle -1 included). A third pair of
streams has one angle per 32x32 CU, of each kind. The interval between
results is measured from the fifth result on, and every result is compared
with the model's (cases ``pred_rate_8``, ``pred_rate_16``, ``pred_rate_32``
and ``pred_rate_single`` of the case generator). The run fails unless stream
A gives 37, 133 and 517 cycles at 8x8, 16x16 and 32x32, stream B the same as
stream A, and the two one-angle streams the same interval. One candidate
keeps the blend below the predictor's rate at 8 lanes too.

Runs
----

``make pred-rate`` runs it on the sources, ``make pred-rate-derivatives`` on
the patched copies of the block on the 1.4 base and of releases 2.0, 2.1, 3.0
and 3.1, and ``make pred-rate-negative`` on a copy with the predictor before
the mend (``tb/rate/pred_slow.patch``). The negative run passes only if
exactly the four interval checks fail. All three run in CI, in about 17 s.
The intervals are given in the following table, in cycles.

==========================  ============  ==============  ==============  ================
Predictor                   8x8 A / B     16x16 A / B     32x32 A / B     32x32 one angle
==========================  ============  ==============  ==============  ================
Mended, sources and copies  37 / 37       133 / 133       517 / 517       133 / 133
Before the mend             37 / 49       133 / 147       517 / 547       133 / 163
==========================  ============  ==============  ==============  ================

Every result matched the model in every run, and the runs before the mend
failed on the four intervals alone. Two scratch copies of the testbench, run
once outside the project, show its other checks failing: one with an expected
result altered stopped on that result, and one holding 10% of the results back
stopped on stream A's interval at 8x8 (36 to 38 cycles).

Mutants of the mended predictor
-------------------------------

The sign-off draws its mutants from the RTL, so the mended predictor gives a
new draw for every part. Its record runs (run record "Predictor mend")
caught 86.7% of the draw on the block and on releases 2.0 and 2.1, and 90% on
releases 3.0 and 3.1 (limit 85%), and 95 to 100% of the control draw (limit
70%). Beside the survivors reviewed before (bit 5 of the negative angle in
``sgpm_pred.sv`` line 69, ``u_latency_check.now[7]``, and the control's
stuck LATENCY compare), two survivors are new, the same in every part:

* Bit 4 of the side sample of the left line at index 42 inverted in
  ``sgpm_pred_project.sv`` (mutant 7, or 6 in releases 3.0 and 3.1). No row
  ever reads a projected entry from a side index above 2N - 1: a row reads
  main entries from ``((N*A) >> 5) + 1`` upwards, that is entries m up to
  ``|A| - 1``, whose side index ``(m*inv + 256) >> 9`` is at most 31 for
  every negative angle at 32x32 (8 and 15 at 8x8 and 16x16). The mutant is
  therefore equivalent. The rate testbench, whose one-candidate CUs show every
  cost, passes on the sign-off's mutated netlist with this mutant chosen, and
  fails on a copy of the RTL with bit 4 inverted at every index.
* The clock input of projection slot 1's gate inverted (mutant 22, or 21).
  The slot's registers then load at the falling edge in the middle of the
  cycle whose rising edge they should take, from a side sample that is stable
  all cycle in a simulation without delays, so no testbench can see it. In
  the layout it would be a half-cycle path, which the sign-off's timing
  checks judge.

Neither is a gap that a test can close: the first changes nothing that is
read and the second only timing.
