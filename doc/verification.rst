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

The model has 68 unit tests, which ``make ci`` runs. They are grouped in the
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
workload            11  168  0         two CTUs in coding order, 4 angles and 8 candidates each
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
