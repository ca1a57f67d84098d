=============================
SGPM Search Engine Interface
=============================

.. sectnum::
   :suffix: .

Ports
=====

The engine has four valid and ready streams on the core clock ``clk``, an
AHB-Lite slave on the fabric clock ``hclk`` and the scan ports. The ports are
given in the following table.

=================  =========  =====  =====  =========================================================
Port               Direction  Width  Clock  Description
=================  =========  =====  =====  =========================================================
``clk``            in             1         core clock, 1.0 GHz
``rst_n``          in             1         core reset, active low, asynchronous
``hclk``           in             1         fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``        in             1  hclk   fabric reset, active low, released after an ``hclk`` edge
``cmd_valid``      in             1  clk    command beat valid
``cmd_ready``      out            1  clk    command beat accepted
``cmd_data``       in            64  clk    command beat
``nbr_valid``      in             1  clk    neighbour beat valid
``nbr_ready``      out            1  clk    neighbour beat accepted
``nbr_data``       in            80  clk    neighbour beat, eight reconstructed samples
``org_valid``      in             1  clk    original beat valid
``org_ready``      out            1  clk    original beat accepted
``org_data``       in           160  clk    original beat, sixteen original samples
``res_valid``      out            1  clk    result valid
``res_ready``      in             1  clk    result taken
``res_data``       out           64  clk    result, one per CU
``ahb_hsel``       in             1  hclk   slave select
``ahb_haddr``      in            12  hclk   byte address
``ahb_htrans``     in             2  hclk   transfer type
``ahb_hwrite``     in             1  hclk   write when 1
``ahb_hsize``      in             3  hclk   transfer size
``ahb_hwdata``     in            32  hclk   write data
``ahb_hready``     in             1  hclk   previous transfer complete
``ahb_hrdata``     out           32  hclk   read data
``ahb_hreadyout``  out            1  hclk   always 1, no wait states
``ahb_hresp``      out            1  hclk   always 0 (OKAY)
``scan_en``        in             1         scan shift enable, 0 in functional mode
``test_mode``      in             1         test mode, 0 in functional mode
``scan_in``        in            16         scan chain inputs
``scan_out``       out           16         scan chain outputs
=================  =========  =====  =====  =========================================================

Streams
=======

A beat is transferred at a rising edge of ``clk`` at which both valid and ready
are 1. Each stream is registered at the block edge. Input data go straight
into a register, and each input valid, like ``res_ready``, passes through a
few gates of the occupancy logic before its flops. ``cmd_ready``,
``nbr_ready``, ``org_ready`` and ``res_valid`` come from a flop through one
gate with the internal reset, and ``res_data`` comes straight from a flop.

No ready depends on its valid in the same cycle, and a source may withdraw a
beat that has not been transferred. Once ``res_valid`` is 1 it stays 1 and
``res_data`` holds its value until the result is taken, unless a core reset
withdraws it.

The three input streams are independent of each other. Each of them carries
its beats in CU order, and the engine takes the beats of a CU from each stream
when it needs them. The beats per CU are given in the following table, for an
N x N CU with ``ncand`` candidates.

=========  ==================  ===================================
Stream     Beats per CU        8x8 / 16x16 / 32x32
=========  ==================  ===================================
Command    1 + ceil(ncand/4)   2 or 3 at every size
Neighbour  ceil((4N+1)/8)      5 / 9 / 17
Original   ncand x N x N / 16  ncand x 4 / ncand x 16 / ncand x 64
Result     1                   1
=========  ==================  ===================================

For example, a 16x16 CU with three angles and six candidates takes three
command beats, nine neighbour beats and 96 original beats, and gives one
result.

Command stream
==============

A CU command is one header beat followed by one or two candidate beats. The
beat type is held in bits 63:62, as given in the following table.

==========  ====================================
Bits 63:62  Beat
==========  ====================================
        01  header
        10  candidate beat 0 (candidates 0 to 3)
        11  candidate beat 1 (candidates 4 to 7)
        00  illegal
==========  ====================================

Candidate beat 0 follows the header, and candidate beat 1 follows it when the
CU has more than four candidates. The header fields are given in the following
table.

=====  =========  ===========================================
Bits   Field      Meaning
=====  =========  ===========================================
63:62  type       01
61:60  size       0 = 8x8, 1 = 16x16, 2 = 32x32, 3 = reserved
59:57  x8         CU column in the CTU, in units of 8 samples
56:54  y8         CU row in the CTU, in units of 8 samples
53:52  nang - 1   angle count 1 to 4
51:49  ncand - 1  candidate count 1 to 8
48     avail[4]   top-right segment T[N..2N-1] available
47     avail[3]   top segment T[0..N-1] available
46     avail[2]   corner T[-1] available
45     avail[1]   left segment L[0..N-1] available
44     avail[0]   bottom-left segment L[N..2N-1] available
43:28             ignored
27:21  mode3      intra mode of angle slot 3
20:14  mode2      intra mode of angle slot 2
13:7   mode1      intra mode of angle slot 1
6:0    mode0      intra mode of angle slot 0
=====  =========  ===========================================

A candidate beat holds four candidates. Candidate k of the beat (k = 0 to 3) is
candidate 4b + k of the CU, where b is the beat number, and lies in bits
10k+9:10k. The candidate beat is given in the following table.

=====  ================
Bits   Field
=====  ================
63:62  type, 10 or 11
61:40  ignored
39:30  candidate 4b + 3
29:20  candidate 4b + 2
19:10  candidate 4b + 1
9:0    candidate 4b
=====  ================

Each 10-bit candidate entry is given in the following table. Entries at or
beyond ``ncand`` are ignored.

====  ======  =====================================
Bits  Field   Meaning
====  ======  =====================================
9:8   slot_b  angle slot of operand B
7:6   slot_a  angle slot of operand A
5:0   split   geometric partitioning split, 0 to 63
====  ======  =====================================

While the synchronised ENABLE is 0, ``cmd_ready`` stays low whenever the next
beat expected is a header, so no new CU is started. The candidate beats of a
header already accepted are taken regardless of ENABLE. ``cmd_ready`` is
registered, so a header can be accepted in cycle k+1 only if the synchronised
ENABLE was 1 in cycle k. The delay from a CTRL write to the synchronised
ENABLE is given in section 7.

Neighbour stream
================

A neighbour beat holds eight 10-bit samples, sample i in bits 10i+9:10i. For
each CU the 4N+1 reference samples are sent in the order T[-1], T[0] to
T[2N-1] (top line, left to right), then L[0] to L[2N-1] (left line, top to
bottom). They are packed contiguously, and reference sample k is sample k mod 8
of beat k / 8 (integer division). The order is given in the following table.

=================  =========
Reference index k  Sample
=================  =========
0                  T[-1]
1 to 2N            T[k-1]
2N+1 to 4N         L[k-2N-1]
=================  =========

The last beat of a CU holds L[2N-1] in sample 0, and its samples 1 to 7 are
ignored. Samples of unavailable segments are still sent, with any value, and
are replaced by substitution.

Original stream
===============

An original beat holds 16 samples of one CU. The CU is split into 8x8 blocks
taken in raster order (bx fastest, then by), and a beat holds two consecutive
rows, 2j and 2j+1, of one block. The word index of the beat within the CU is
``w = 4*(by*(N/8) + bx) + j`` for j = 0 to 3. The sample in row r and column c
of the block has the index ``s = 8*(r & 1) + c``, as given in the following
table.

===========  ======================================
Bits         Sample
===========  ======================================
79:0         row 2j, columns 0 to 7 (s = 0 to 7)
159:80       row 2j+1, columns 0 to 7 (s = 8 to 15)
10s+9 : 10s  sample s
===========  ======================================

The W = N x N / 16 beats of the CU (4, 16 or 64) are sent in word order once
for each candidate, in candidate order. A CU therefore takes ``ncand`` x W
original beats.

Result stream
=============

One result is returned, in CU order, for every CU whose command was complete,
including a CU whose fields were clamped. Only a core reset or a sequence error
drops a CU without a result. The result is presented three cycles after the
last cost of its CU reaches the selector. When no earlier result is waiting,
``res_valid`` therefore rises 19 cycles after the cycle in which the CU's last
prediction read is issued at 16 lanes, and 20 cycles after it at 8 lanes.
Release 3.0 reads each word in two cycles and adds one cycle (section
"Registers"). When the engine waits for the last original beat of a CU and no
earlier result waits, ``res_valid`` is first sampled 1 at the 21st ``clk`` edge
after the edge that takes that beat at 16 lanes, and at the 23rd in release
3.0. The result beat is given in the following table.

=====  ============================================================
Bits   Field
=====  ============================================================
63:61  ``ncand`` - 1 of the CU's header (from release 1.3), 0 before
60     field error, some field of this CU's command was clamped
59:58  size code after clamping (a size code of 3 is reported as 2)
57:55  x8 after clamping
54:52  y8 after clamping
51:49  second-best candidate index
48:26  second-best SATD
25:23  best candidate index
22:0   best SATD
=====  ============================================================

With one candidate the second-best index is 0 and its SATD is 7FFFFF (hex).
From release 1.3 the count in bits 63:61 tells such a CU from a second best of
that cost, and lets a result be checked against its command. Releases 1.0 to
1.2 return 0 there. The ranking rule and the cost are given in the SGPM Search Engine Specification,
section 2.6.

Registers
=========

The registers are 32 bits wide, on ``hclk``, at byte address ``ahb_haddr``.
The register map is given in the following table.

======  ========  ======  ==========  ===============================================================
Offset  Name      Access  Reset       Contents
======  ========  ======  ==========  ===============================================================
0x000   ID        RO      0x5347504D  block identifier
0x004   CTRL      RW      0           [0] ENABLE
0x008   STATUS    RO                  [0] ENABLED, [1] BUSY, [2] CORE_RESET, [3] HALTED, [4] ERROR_ANY
0x00C   ERROR     RW1C    0           [0] SEQUENCE, [1] MODE, [2] SLOT, [3] POSITION, [4] SIZE
0x010   CU_COUNT  RO      0           results delivered since the last core reset, 32 bits, wraps
0x014   LATENCY   RO      0           [7:0] largest read-to-selector count since the last core reset
0x018   CONFIG    RO      see below   [4:0] LANES (16 or 8), [11:8] REVISION
other             RAZ/WI
======  ========  ======  ==========  ===============================================================

Bits not listed read as 0 and ignore writes. REVISION tells the releases
apart, as given in the following table.

==============  ========  =====  ==========
Release         REVISION  LANES  CONFIG
==============  ========  =====  ==========
1.0, 1.1, 1.2   0         16     0x00000010
1.3             1         16     0x00000110
1.4             2         16     0x00000210
1.5             3         16     0x00000310
2.0             4         16     0x00000410
2.1             5         16     0x00000510
3.0             6         8      0x00000608
==============  ========  =====  ==========

CONFIG is constant, so it reads the same value in the first ``hclk`` cycle
after ``hresetn`` is released as later. From release 1.4 each REVISION bit
comes from a tie cell rather than from the RTL, so that a metal-only change of
a later revision can set it (SGPM Search Engine Specification, section
"Release 1.4: a new base with spare cells"). Release 1.5 sets REVISION 3 in
that way (section "Release 1.5: a metal-only change on the 1.4 base").
Release 2.0, the compact derivative, has bit 10 on its TIEHI and reads
REVISION 4 (section "Release 2.0: a compact derivative"). Release 2.1, its
power release, has bits 8 and 10 on their TIEHI and reads REVISION 5
(section "Release 2.1: power recovery on the compact derivative"). Release
3.0, the derivative with deep memories, runs 8 lanes, has bits 9 and 10 on
their TIEHI and reads REVISION 6 (section "Release 3.0: a derivative with deep
memories"). Releases 1.4 and 1.5 return result bits 63:61 as release 1.3
does. The STATUS bits are
given in the following table.

===  ==========  ====================================================================
Bit  Name        Meaning
===  ==========  ====================================================================
  0  ENABLED     ENABLE as seen by the core, synchronised back to ``hclk``
  1  BUSY        the command unit holds a command beat or a CU, or the reference
                 unit, the predictor, the read issue or the result queue holds a CU
  2  CORE_RESET  the core is in reset
  3  HALTED      the command port is halted after a sequence error
  4  ERROR_ANY   any ERROR bit is 1 (from release 1.5, 0 before)
===  ==========  ====================================================================

ERROR_ANY is formed from the ERROR register at the read, like the rest of the
read data, and not through a synchroniser. It therefore reads 1 in the same
read as the first ERROR bit set, and 0 in the first read after the write that
clears the last one. A core reset keeps it, as it keeps ERROR, and ``hresetn``
clears it. Firmware that polls STATUS sees a pending error without reading
ERROR.

A CU keeps BUSY at 1 from its first command beat until its result has been
taken. Neighbour and original beats that wait in the neighbour store or the
original queue do not set BUSY.

The ERROR bits are sticky and are set by the events given in the following
table.

===  ========  =================================================================
Bit  Name      Set by
===  ========  =================================================================
  0  SEQUENCE  a command beat of the wrong type (section 10)
  1  MODE      an angle mode outside 2 to 66 in a slot below ``nang``
  2  SLOT      an angle slot at or above ``nang`` in a candidate below ``ncand``
  3  POSITION  a position off the grid of its size, after clamping the size
  4  SIZE      the reserved size code 3
===  ========  =================================================================

LATENCY holds the largest number of cycles from the cycle in which a
candidate's last prediction read is issued to the cycle in which its cost is
presented to the selector. The pipeline after the issue point never stalls, so
every candidate gives the same count, 16 at 16 lanes and 17 at 8 lanes. The
selector update takes one cycle more (SGPM Search Engine Specification,
section 3.2).

From release 3.0 a candidate word is read in two cycles, operand A in the
issue cycle and operand B in the next, so a candidate's last prediction read
is the B read of its last word, one cycle after that word's issue, and
LATENCY counts from that cycle. The result timing at 8 lanes is given in the
following table (SGPM Search Engine Specification, section "Release 3.0: a
derivative with deep memories").

=====================================================  =====================  =======================
Event                                                  From the last issue    From the last read
=====================================================  =====================  =======================
Cost of the last candidate at the selector (LATENCY)   18                     17
Selector update                                        19                     18
``res_valid`` rises, no earlier result waiting         21                     20
=====================================================  =====================  =======================

A transfer starts when ``ahb_hsel`` and ``ahb_hready`` are 1 and ``ahb_htrans``
is NONSEQ or SEQ. Each transfer completes in its data phase with
``ahb_hreadyout`` = 1 and OKAY. Every writable bit lies in byte lane 0. A write
therefore changes CTRL or ERROR only when ``ahb_haddr`` is the register's own
offset (``ahb_haddr[1:0]`` = 0), and then at any size, with the new bits taken
from ``ahb_hwdata[7:0]``. A write to any other byte address of the register
changes nothing, whatever its size, and ``ahb_hsize`` is not decoded. Read data
is driven in the data phase from the read multiplexer and holds the whole
register in bits 31:0, at any size and byte address.

The crossings between the two clocks are given in the following table. D is
the ``hclk`` edge that ends the data phase of a write.

==================  ====================================  ===============================================
Signal              Crossing                              Delay
==================  ====================================  ===============================================
ENABLE to the core  2-flop synchroniser in ``clk``        changes after the second or the third ``clk``
                                                          edge after D, which of the two is free, so a
                                                          header is accepted at the fourth or fifth
                                                          ``clk`` edge after D at the earliest
STATUS bits         ``clk`` flop, then 2-flop             two ``hclk`` edges after the ``clk`` flop
                    synchroniser in ``hclk``
CU_COUNT, LATENCY,  request and acknowledge snapshot      one snapshot every eight ``hclk`` cycles
error events                                              (16 ns), taken in ``hclk`` once its
                                                          acknowledge is synchronised
==================  ====================================  ===============================================

A read therefore returns the core's state of at most 8 ns (STATUS) or 28 ns
(CU_COUNT, LATENCY and the error events) before its address phase.

Resets
======

Core reset
----------

With ``test_mode`` = 0 the core reset follows ``rst_n`` through two flops, and
its timing is counted in ``clk`` edges. Let E be the first
rising edge of ``clk`` that samples ``rst_n`` low and R the first edge that
samples it high again. The events are given in the following table.

====  =================================================================================
Edge  Event
====  =================================================================================
E+1   last edge at which a transfer can complete, and the internal reset rises after it
E+2   the core is held in reset at this edge and at each later edge up to R+1
R+1   last edge in reset, and the internal reset falls after it
R+2   the readies may rise after this edge
R+3   earliest edge at which a transfer can complete
====  =================================================================================

``cmd_ready``, ``nbr_ready``, ``org_ready`` and ``res_valid`` are low in every
cycle from the one after edge E+1 to the one after edge R+1, which is the
cycle after the internal reset falls. ENABLE is not reset by a core reset, so
with ENABLE at 1 and beats offered from the start the first command, neighbour
and original beats are all taken at edge R+3. An input beat taken at edge E+1
is dropped with the rest of the core state, and a result taken at that edge
counts as delivered.

A core reset drops all CUs in flight and all beats already accepted, empties
the command buffer, the neighbour store and the original queue, clears HALTED
and restarts CU_COUNT and LATENCY from 0. It also drops the error events that
have not yet been passed over in a snapshot, which are those raised since the
last snapshot was loaded, at most 20 ns before the internal reset rises.
The register block keeps CTRL and ERROR, and CU_COUNT and LATENCY keep their
last values until the next snapshot. STATUS.CORE_RESET shows the reset once it
has been synchronised.

The streams carry no CU framing apart from the command beat types, so after a
core reset each source must start again at the first beat of a CU.

With ``test_mode`` = 1 the internal reset follows ``rst_n`` directly, without
the synchroniser. The readies and ``res_valid`` then fall as soon as ``rst_n``
falls and are low in every cycle from the one after edge E to the one after
edge R-1. The first transfer of each input port that offers a beat, commands
included, completes at edge R+1.

Fabric reset
------------

The register block is reset at every rising edge of ``hclk`` that samples
``hresetn`` low. CTRL, ERROR, CU_COUNT and LATENCY return to 0, and transfers
are ignored. STATUS is not reset and shows the core's state, with the delay
of section 7, from the first read after the release. A read whose data
phase ends at an edge that samples ``hresetn`` low returns any value. A
transfer whose address phase is sampled at the first edge that samples
``hresetn`` high is taken.

The snapshot request stays low until the seventh ``hclk`` edge after that edge, and
the first snapshot is taken about eleven ``hclk`` cycles (22 ns) after it.
CU_COUNT and LATENCY read 0 until then, and from then on give the core's values
since the last core reset. Error events that the core raised during the fabric
reset, and some raised shortly before it, set their ERROR bits with the first
snapshot.

The core sees ENABLE fall two or three ``clk`` edges after the first ``hclk``
edge that samples ``hresetn`` low. From then on it accepts no new header, and
the CUs already accepted are completed and their results delivered. Each
crossing recovers from a reset of either side alone.

Requests that meet
==================

The outcome wherever two requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read of a register in the cycle after a write to it
     - The read returns the value just written (for ERROR, the bits left after
       the clear). A write to a read-only register is ignored and the read
       returns its current value.
   * - ERROR write-1-clear in the same cycle as an error event on that bit
     - The event wins and the bit stays 1. Other bits written with 1 are cleared.
   * - Header offered while ENABLE is being written
     - The synchronised ENABLE decides, one cycle ahead (section 3). A header
       offered within the synchroniser delay of the write may or may not be
       taken, so the order is free.
   * - ENABLE cleared in the middle of a CU
     - The candidate beats of the header already taken are accepted. That CU and
       every earlier one complete and return results. No further header is taken
       until ENABLE is set again.
   * - ENABLE cleared while a header that was taken waits in the input buffer
       or the descriptor queue
     - ENABLE acts at the port only. The header was taken, so its CU is
       executed and returns a result.
   * - Equal angle slots in one candidate
     - Legal. Both operands are the same prediction and the blended value is PA.
   * - Equal costs within a CU
     - The lower candidate index ranks first.
   * - Command while both prediction sets are busy
     - The command is taken into the descriptor queue, which holds two complete
       CUs, behind an input buffer of two beats, and waits for a free set.
       ``cmd_ready`` falls when both are full. The reference unit reads its
       CU from the descriptor queue and frees the entry only when the CU's
       window is built, so with no neighbour beat offered the command port
       takes two complete CUs and two more beats. No command is lost.
   * - Neighbour beats sent ahead of their command
     - The neighbour store takes up to 131 beats, 128 in its regfiles and 3 in
       its prefetch queue, which is more than seven 32x32 CUs. ``nbr_ready``
       falls while it is full.
   * - Original beats sent ahead of their CU
     - The original queue takes up to four beats, the one in its edge register
       included. ``org_ready`` falls while it is full.
   * - ``res_ready`` held low
     - Results wait in the result queue, which holds eight CUs. A CU takes its
       place at its first prediction read. When no place is left, issue stops
       before the first word of the ninth CU, the pipeline after the issue
       point drains, and the input streams fill and stall in turn. Counted
       from the first CU whose result waits, the ports have then taken the
       command beats of 13 CUs and two beats of the 14th, the original beats
       of eight CUs and four of the ninth, and the neighbour beats of 12 CUs
       and 131 more. Nothing is lost. When a result is taken, issue resumes at
       the next edge, and the next original beat is taken at the second edge
       after the result.
   * - Core reset and fabric reset together
     - Each reset acts on its own domain and the order is free.
   * - Write to CTRL or ERROR whose data phase ends at an edge that samples
       ``hresetn`` low
     - The reset wins and the write is lost.
   * - Read of CU_COUNT or LATENCY at the edge at which a snapshot is taken
     - The read returns the old or the new snapshot, never a mix, because all
       bits load at one ``hclk`` edge.
   * - Core reset during a snapshot handshake
     - The handshake is not reset. A snapshot loaded before the reset carries
       the count, LATENCY and error events from before it, and CU_COUNT and
       LATENCY show them until the next snapshot is taken.

Errors and recovery
===================

Field errors
------------

A command with a field out of range is executed with the clamped value given
in the following table. The ERROR bit is set and the CU's result carries the
field error flag (bit 60).

========  ====================================================  ===========================  ========
Field     Checked when                                          Executed as                  Bit
========  ====================================================  ===========================  ========
mode      slot below ``nang``, mode below 2 or above 66         2 when below, 66 when above  MODE
slot      candidate below ``ncand``, slot at or above ``nang``  ``nang`` - 1                 SLOT
position  16x16 with odd x8 or y8                               low bit cleared              POSITION
position  32x32 or size code 3, x8 or y8 not a multiple of 4    two low bits cleared         POSITION
size      size code 3                                           32x32 (reported as 2)        SIZE
========  ====================================================  ===========================  ========

A size code of 3 with a position off the 32x32 grid therefore sets both SIZE
and POSITION. The MODE, POSITION and SIZE events are raised when the header is
decoded, which is when the descriptor queue has room for its CU, and the SLOT
event when its candidate beat is decoded. A CU that a sequence error drops
later may therefore already have set them.

Sequence errors
---------------

A sequence error is a candidate beat or an illegal beat where a header is
expected, a header or an illegal beat where a candidate beat is expected, or
candidate beat 1 where beat 0 is expected and the reverse. At the first
sequence error the SEQUENCE bit is set, the incomplete CU is dropped without a
result and the command port halts. ``cmd_ready`` is registered, so at most one
further beat is accepted after the beat that causes the error, and it is
discarded. Neither beat is decoded, so neither raises MODE, SLOT, POSITION or
SIZE. ``cmd_ready`` then stays low and STATUS.HALTED is 1 until a core
reset. CUs whose commands were complete before the error run to completion and
return their results.

The port does not resume at the next header, because neighbour and original
beats carry no framing and later CUs would be paired with the wrong samples.
The stream is taken up again as follows:

1. Wait for the results of the complete CUs, or for STATUS.BUSY to fall.
2. Apply a core reset and restart each source at the first beat of a CU.
3. Clear ERROR.SEQUENCE by writing 1 to bit 0.
