==================
SGPM Design Review
==================

.. sectnum::
   :suffix: .

The architecture was reviewed against the customer's requirements before
design work. Each fault below was shown with a concrete case worked through
the architecture, and the architecture was corrected for each of them.

Faults found
============

The faults and their fixes are given in the following table. Each fix is
covered by the testbench run (``+test=NAME``), assertion, script or run record
named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 8 lanes with one column transform per cycle, the last column of the
       last block leaves 7 cycles after the first, and the last word takes two
       blend cycles. The path from the last read to the selector is then 22
       cycles before any wire stage, so one stage added in placement breaks the
       bound of 22.
     - serious
     - Two column transforms per cycle at either lane count, with a
       double-buffered transpose. The stage table is given for both lane
       counts, 17 cycles at 16 lanes and 18 at 8.
     - Assertion in ``sgpm_latency_check``, active in every testbench run.
       ``+test=workload`` prints the measured maximum. Pipeline table in the
       SGPM Search Engine Specification, section 3.2.
   * - R2
     - The latency table summed to 17, not the 18 stated, and the spare cycle
       count was wrong.
     - minor
     - Total corrected and the spare cycles given per lane count, 5 at 16
       lanes and 4 at 8.
     - As R1.
   * - R3
     - With ``hresetn`` passed through a 2-flop synchroniser, a write to
       ENABLE in the first cycle after ``hresetn`` rises is sampled while the
       register block is still in reset. OKAY is returned, ENABLE stays 0 and
       the engine never starts.
     - serious
     - ``hresetn`` follows the AHB-Lite rule and is used directly as a
       synchronous reset, timed as an ``hclk`` input with a 1.0 ns budget. Only
       its effect on the core crosses through synchronisers.
     - ``+test=fabric_reset``, with a write and a read in the first cycle after
       ``hresetn`` rises. Input delay on ``hresetn`` in the constraints.
   * - R4
     - With the read data registered at the end of the address phase, a write
       to ENABLE followed by a read of ENABLE in the next cycle returns the old
       value with OKAY.
     - serious
     - Read data driven in the data phase from the read multiplexer. The
       outcome of a read after a write to the same register is specified.
     - ``+test=registers``, with a write followed at once by a read of the
       same register for CTRL and ERROR at each access size and for unused
       offsets, and with writes to every read-only register.
   * - R5
     - Neighbour and original beats carry no framing. A core reset after
       original beat 37 of a 16x16 CU lets the source, which is outside the
       reset, offer beat 38, which is taken as beat 0 of the next CU. Every
       later cost is wrong and nothing is flagged.
     - serious
     - ``rst_n`` is the encoder core's reset and restarts each source at a CU
       boundary, as an integration requirement. Command beats carry a beat
       type, so a command stream out of step is detected and flagged in a
       sticky error.
     - ``+test=core_reset``, with the reset in the middle of a command, in the
       middle of the originals and with neighbour beats sent ahead, sources
       restarted at a CU boundary and results checked against the model.
       ``+test=misaligned`` for the sticky error.
   * - R6
     - With the reset asserted through the synchroniser, the registered
       readies stay high for two or three cycles after ``rst_n`` falls, and
       beats accepted then are silently dropped.
     - minor
     - The readies and ``res_valid`` are gated by the internal reset itself.
       The exact assertion and release latencies are specified in cycles.
     - ``+test=core_reset``, checking every ready and ``res_valid`` against
       the stated latencies, with a transfer offered in the first cycle after
       the reset ends.
   * - R7
     - The outline was sized from the placed cell area, while the 46%
       utilisation is defined at the floorplan. The lane rule compared a
       synthesised count with a placed target, so 48,000 and 38,000
       synthesised cells both kept 16 lanes although 8 lanes lands nearer
       50,000 once placed.
     - minor
     - Core sized from the area at the floorplan, about 247 x 176 um. Lane
       count chosen on the expected placed count, the synthesised count times
       the growth measured at the trial placement (1.2 until then).
     - Run records "First synthesis of the SGPM" and "Trial placement and
       lane count",
       with both counts, the growth and the lane decision.
       ``scripts/check_floorplan.py`` measures the utilisation.
   * - R8
     - The outer macros under the M7 bands are fed sideways on M6 across the
       band. With the stock M6 straps (0.288 um at a 5.4 um pitch) one 3 mW
       macro drops about 15 to 16 mV against 12.6 to 14 mV allowed.
     - minor
     - Wider and denser M6 straps over the outer macro columns, where no
       signal needs M6. The drop is checked at the floorplan.
     - Static drop run at the floorplan with the stated macro power, then the
       sign-off drop check, which passed once the grid of run record "Static
       drop of the SGPM power grid" was in (1.50% on VDD).

Later findings
==============

The design as built was examined again after the first sign-off. The findings
are given in the following table. Items R10 to R12 concern the margins of the
signed-off layout and the reach of the testbench, and items R13 to R15 the
constraints and the testbench of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - Resuming at the next header after a command sequence error pairs later
       CUs with the wrong neighbour and original beats, because those beats
       carry no framing.
     - serious
     - The command port halts at the first sequence error until a core reset
       (SGPM Search Engine Interface, section 10).
     - ``+test=misaligned``
   * - R10
     - Margins by path class. The first sign-off held the ``cmd_data`` inputs
       at +3.5 ps of hold at FF against a repair target of 5 ps, because the
       sign-off reads hold about 1.5 ps under the repair's own figure, and 93
       input, 410 register and 959 scan endpoints lay under 10 ps. The VDD drop
       was 1.50% against 2%.
     - minor
     - Hold repair target raised from 5 to 10 ps after the clock tree, at
       global routing and in the ECO. FF hold is now +9.0 ps with 68 endpoints
       under 10 ps, setup at SS +33.4 ps, for 574 more cells. The drop was
       traced to the west end of a 12.9 um rail segment beside the west
       regfile, 5 um from the nearest M2 to M5 via stack, and is accepted.
     - Run record "Margins by path class", ``make margins``.
   * - R11
     - Crossings at one phase. The testbench ran ``hclk`` at exactly twice the
       core period with a fixed offset, so every synchroniser, the status
       snapshot and the fabric reset path saw one alignment only. No failing
       case was found once the phase drifted.
     - minor
     - Five runs take a fabric period of an odd number of picoseconds (2.053 to
       2.719 ns) and pass through all 1,000 alignments. The register run reads
       CU_COUNT during traffic and 200 snapshots after it.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=registers``,
       ``+test=test_mode`` and ``+test=handover``. Run record "Crossings with
       a drifting fabric phase".
   * - R12
     - The accepted lane count of 8 had passed only in a scratch copy of the
       testbench, since the sign-off testbench cannot set a parameter. No
       failing case was found.
     - minor
     - ``make lanes`` runs every testbench run at ``LANES`` = 8 and
       synthesizes that width, outside CI and the sign-off. All ten runs pass,
       with 13,650 cycles per CTU, LATENCY 17 and 36,295 cells.
     - Run record "Bench and synthesis at 8 lanes". The mutant of the
       time-stamp increment that only 8 lanes would show stays listed.
   * - R13
     - Hold unchecked on seven same-clock scan links. The synchroniser
       exception of release 1.0 named the first stages as cells, so it also
       covered each stage's scan input, which the previous flop of its own
       chain drives on the same clock. Hold on those links was neither
       repaired nor checked, and the 1 ns bound replaced the shift period.
     - serious
     - Release 1.1 narrows both exceptions to the other clock into each first
       stage's data pin, by a constraint patch on the 1.0 layout. Timed
       again, every link holds at least +15.3 ps at FF against the 10 ps
       target, so the ECO adds no cell and the layout equals 1.0's.
     - Run record "Scan links into the synchroniser first stages",
       ``make eco-links`` and the sign-off of release 1.1.
   * - R14
     - No run filled the result queue, so the stop of the input streams with
       ``res_ready`` held low rested on the design of the queue alone. No
       failing case was found.
     - minor
     - ``+test=result_full`` holds ``res_ready`` low five times until the queue
       is full and 2,000 cycles past it, asserts the stop point of each
       stream, and repeats with a core reset while the queue is full. The
       queue was full for 11,016 cycles.
     - ``+test=result_full``. SGPM Search Engine Verification, section 4.3.
   * - R15
     - Each synchroniser simulated as two ideal flops, so logic that only
       works when a crossing resolves on the first sampling edge would pass
       every run. No failing case was found in the RTL.
     - minor
     - ``make sync-delay`` binds a delay model into every synchroniser, which
       lets a first stage take half of its changes one cycle late, and runs
       the five crossing runs with it. A snapshot acknowledge cut to a
       three-cycle pulse passes the ordinary runs and fails these.
     - ``make sync-delay`` in CI and in ``make signoff``, fault
       ``snap_ack_pulse``. SGPM Search Engine Verification, section 4.4.

Review of the 1.1 GHz grade
===========================

The plan of the 1.1 GHz grade (SGPM Search Engine Specification, section
"The 1.1 GHz grade") was read against the margins, constraints and
integration notes of the 1.0 sign-off, for budget faults. The findings are
given in the following table. Neither touches the limits of the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bound on ``rst_n`` sat in the constraints common to both modes. In
       shift, ``test_mode`` takes ``rst_n`` straight to the reset gates of
       ``cmd_ready``, ``nbr_ready``, ``org_ready`` and ``res_valid``, and with
       no input delay on ``rst_n`` the bound is those paths' only constraint.
       Lowered to 909 ps it fails by 9.3 ps into ``nbr_ready`` and 3.3 ps
       into ``res_valid`` on the 1.0 layout.
     - serious
     - The bound and the hold false path on ``rst_n`` move to the functional
       constraints. In shift ``rst_n`` is timed as a tester input on the shift
       clock with the 500 ps budget of the scan ports, and keeps its hold
       check (``grade/constraints.patch``).
     - Run record "Starting point of the 1.1 GHz grade" (the failing case).
       The grade's sign-off: setup in shift at SS, hold in shift at FF, and
       the constrained and exceptions checks in both modes.
   * - G2
     - The worst port input is ``res_ready``, nine or ten gate levels into
       the enables of the 64 ``res_data`` flops, at -17.2 ps on the 1.0
       layout. Moving a register would change where issue resumes and where
       the streams stop with the result queue full, which the interface
       fixes.
     - minor
     - Closed in implementation only: the timing repair at the grade's
       period sized the cone and put five to seven of its nine or ten cells
       on SLVT. The ``res_data`` flops already lie within 12 um of the south
       edge, so no placement or cloning was needed.
     - The grade's sign-off, port budgets at SS (+31.7 ps), and
       ``make grade-paths``. ``+test=result_full`` on the unchanged RTL.

Review of the release 1.3 ECO
=============================

The plan of release 1.3 (SGPM Search Engine Specification, section "Release
1.3: candidate count and revision") was read against the released RTL, the
interface, the scan table and the sign-off's frozen check, for faults at
limits, resets, mode changes and budgets. The findings are given in the
following table. None touches the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Widening the header entry from 9 to 12 bits renames the header flops,
       which are named by flat bit index: entry 1's ``y8[0]`` is
       ``u_select.header[9]`` in 1.0 and a field of entry 0 after the change.
       Copying cones by register name would then give 63 of the 72 header
       flops a new function.
     - serious
     - A separate array of counts beside the header entries. Before any
       copy, every register common to both netlists is shown to keep its name
       and next-state function.
     - Run record "The functional ECO of release 1.3", compare points: all
       12,348 registers of 1.0 kept their names and functions, by simulation
       and by the register-by-register equivalence run. The ECO's sign-off,
       equiv and rtl.
   * - E2
     - A count flop placed by distance takes ``entry_clk`` of the ranked flops
       beside it, which pulses only at ``cu_done``, 17 or more cycles after
       ``rh_push``. The count never loads and bits 63:61 keep their power-up
       or scan value.
     - serious
     - Each count flop takes the clock net of its own entry's first header
       flop, found by name (``--clock-rule`` of ``eco/r13/eco_patch.py``),
       which fails if the two differ in the patched netlist.
     - The ECO bench (bits 63:61 of every result) in the sign-off's gatesim
       on the final netlist, 22 of 22, and equiv.
   * - E3
     - ``ahb_hrdata`` is combinational from the read multiplexer, so REVISION
       changes only the output ``ahb_hrdata[8]``, in no register's cone. A
       copy of register cones leaves CONFIG at 0x00000010.
     - serious
     - Every differing compare point is patched, output ports included. The
       port buffer of ``ahb_hrdata[8]`` is kept and the gate ahead of it
       replaced.
     - Compare points (``ahb_hrdata[8]`` listed). The ECO bench's CONFIG
       read in the first ``hclk`` cycle after ``hresetn`` and later, and the
       four-state reset check on the ECO netlist (CONFIG 0x00000110).
   * - E4
     - The copied cones take over the data pins of ``res_data[63:61]``, so
       the gates that held them at 0 lose their loads and are swept. The
       frozen placement item counts every removed start cell, so frozen and a
       ``cells_removed`` goal of 0 fail.
     - serious
     - The four swept gates stand under ``except`` with their reason, and
       ``cells_removed`` is bounded at 4. The frozen check does not count
       the 612 fill cells taken out under the new cells.
     - The ECO's sign-off: frozen 8 of 8, goals 8 of 8 (removed 4).
   * - E5
     - 24 count flops placed together go into the nearest chain, which grows
       from 813 to 837 flops. The floorplan and scan check fails on chains of
       one clock that differ by more than one flop, and an odd addition flips
       a chain's inversion.
     - serious
     - The new flops are spread so that the ``clk`` chains stay within one
       flop of each other, and the ECO writes its own scan report from the
       traced chains.
     - The scan shift check on the ECO layout (chains 0 to 2 at 815
       inverted, 3 to 14 at 814 true) and the floorplan and scan check
       (814 to 815). Integration notes, section "Release 1.3".
   * - E6
     - The copied cone of ``res_data[63:61]`` can duplicate the handshake and
       ``out_load`` logic on the ``res_ready`` input path (+73.8 ps at SS in
       1.0), sized only by synthesis.
     - minor
     - The copy reuses every existing net of equal function, and setup is
       repaired on the new cells with every start cell held. The copy as
       synthesised missed by 22.7 ps at global route and closed at +61.8 ps.
     - The ECO's sign-off, port input at SS +68.2 ps, and
       ``make eco-r13-ports`` (``res_ready`` +64.8 ps on the flow's
       extraction). ``+test=result_full`` on the patched RTL and netlist.

Review of release 1.4
=====================

The plan of release 1.4 (SGPM Search Engine Specification, section "Release
1.4: a new base with spare cells") was read against the released flow scripts,
the synthesis tool's manual, the cell library and the sign-off's checks, for
faults in operation, at mode changes, in later ECOs and against the budgets.
The findings are given in the following table. None touches the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The scan stitch stage removes every instance with one signal input
       and no load, recursively (the sweep of idle ``scan_en`` buffers). Each
       island's INV and BUF have their input on TIELO and no load, so they
       go at stitching, and a later metal-only change has no inverter for an
       SDFH's true output and no buffer for hold. Exempting them from the
       sweep alone makes the floorplan and scan check fail on buffers that
       drive nothing.
     - serious
     - Both the sweep and the check pass over the instances named by
       ``spare_pattern`` (``*u_spare.*``) in the flow settings. The island
       map fails when an island in the final DEF lacks a cell of its list.
       The timing-driven global placement also removed the 156 island INV
       and BUF of the first run and changed the island TIELO's threshold,
       so the copy of the flow marks the spare gates, their tie nets and the
       REVISION ties ``dont_touch`` before it.
     - ``make r14-island-map`` (41 islands, 533 cells in the final DEF) and
       ``make r14-check-floorplan`` (PASS). Without the setting the check
       fails with 164 buffers that drive nothing, and without the sweep's
       exemption the stitch stops on the first kept island BUF (run record
       "Closure of release 1.4"). 1.0, the grade and release 1.3 rebuild
       byte for byte.
   * - F2
     - Synthesis can pass the constants of TIEHI and TIELO into their
       readers even with the cells kept. At REVISION 2 the CONFIG term of
       ``ahb_hrdata[8]`` would fold to 0 and the ties would drive nothing, so
       a metal change of a REVISION bit would move a net that reaches no gate.
     - serious
     - The four nets from the ties to the read multiplexer are kept as well
       as the cells. ``r14/spare_check.py ties`` fails unless each
       ``ahb_hrdata[11:8]`` cone reads its own tie net, on the synthesized and
       on the final netlist.
     - The query passes on both netlists. It was run on netlists synthesized
       without the net constraint and without any REVISION constraint, and
       both still read their ties, so the folding was not seen with this
       synthesis version. The query fails on the hand-written netlist of its
       self-test (bit 8 on a constant, bit 11 on bit 10's tie). The bench
       reads CONFIG as 0x00000210, and fails with REVISION 1 and with bit 9
       on its TIELO.
   * - F3
     - Synthesis removes registers that can load only one constant, even in
       a kept module. Spare flops with D on TIELO and no reset are such
       registers.
     - minor
     - Every island cell is kept by instance, and the synthesized netlist is
       checked for the full count of spare cells and flops.
     - ``make r14-spare-count``: 41 islands, 533 cells and 82 flops in the
       synthesized and the final netlist. Synthesized without the cells kept,
       only the 41 ties remain, and the sign-off's fault
       ``spare_cells_unkept`` is caught. The scan shift check flushes all 16
       chains with the spare flops.
   * - F4
     - A 35 um grid falls in no prediction group channel (the east channel
       spans x = 197.0 to 218.6 um) and in no gap between macro rows, so a read
       register there is about 50 um from the nearest island.
     - minor
     - One island in each group channel and one in each gap below a macro
       column, placed by query, besides the grid. A grid point on a macro
       moves to the macro's nearest edge unless another island is then
       within half a pitch.
     - The island map: the largest distance from any standard cell to an
       island is 26.0 um. With the points on macros dropped it was 34.3 um,
       above the outer macro columns.
   * - F5
     - Release 1.1's constraints at 1.0 ns bound ``rst_n`` in shift, which
       the grade's constraints, used for closure, do not.
     - minor
     - Release 1.1's constraints are applied early on the placed database as
       well as the grade's, and the 1.0 GHz sign-off runs on the same
       database.
     - ``make ci-r14-early`` in CI, both configurations. The 1.0 GHz sign-off
       (``signoff/sgpm_r14_1000.toml``): ``rst_n`` in shift at +192.7 ps at SS.
       The grade's own shift check of ``rst_n`` hold into the core reset
       synchroniser, which the repair does not see either, failed at -19.3 ps
       at FF and is padded by the shift pass of the ECO stage (+10.2 ps).

Review of release 1.5
=====================

The plan of release 1.5 (SGPM Search Engine Specification, section "Release
1.5: a metal-only change on the 1.4 base") was read against the release 1.4
patches, flow patch and island script, the cell library's LEF, the release 1.4
closure record and the sign-off's help, for faults in operation, at limits and
mode changes, and against the budgets. The findings are given in the following
table. None touches the limits.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``make r15`` would take whatever ``build/r14`` holds, and the release
       1.4 stages run again when a shared flow file or the thread count
       changes. The frozen start, ``base_layers`` and the mask list would
       then compare 1.5 with a rebuilt 1.4 that no mask set matches, and
       still pass.
     - serious
     - The stage first compares the 1.4 final DEF, netlist and GDS (its
       dates left out) with the digests of the 1.4 release run, committed
       in ``eco/r15/base.sha256``, and stops on any difference.
     - ``make r15-base`` as the first step of ``make r15``, and its
       self-test, which changes one byte of the DEF and sees the stage stop
       (``make r15-own-selftest``). The release run of 1.5 from a clean
       checkout.
   * - S2
     - The spare outputs and the unused TIEHI had no routed net in 1.4, so
       other wires may cover their access points. With every other net held,
       a blocked pin cannot be reached.
     - serious
     - Before routing, each pin of an edited net is checked for a free
       landing in the scratch session; where there is none, the held nets on
       the landing with the fewest are released, and the stage stops until
       they are listed in ``eco/r15/released.txt`` and counted.
     - ``reports/pin_access.rpt`` of the stage: 86 pins, each with at least
       two free landings, and no net released. ``make r15-access-selftest``
       covers every landing of one pin and sees it found. The frozen goal
       ``nets_rerouted``.
   * - S3
     - The 1.4 database carries ``dont_touch`` on every island cell and tie
       net and on the REVISION ties and their nets, which stops the first
       pin edit.
     - serious
     - The stage clears ``dont_touch`` on exactly the cells and nets of the
       edit list and sets it again before saving.
     - The edit stage: 20 cleared, 13 set again (the 7 unloaded spare output
       nets are removed), and a query afterwards finds the same 911 cells and
       nets carrying it as in the base, with all 444 free island gates and
       ties among them.
   * - S4
     - Every new pin access adds a V1 landing pad on M1 that the cell's pin
       shape may not cover, so a note claiming an unchanged M1 mask could be
       contradicted by the GDS.
     - minor
     - M1 counts with V1 and above as a metal mask that the change may
       remake, and only the layers below M1 must be unchanged.
     - ``make r15-masks``: the 17 layers below M1 same; M1 also reads same,
       since the landing pads lie inside the pin shapes; V1, M2 to V5 and M6
       changed. Its self-test, one cell moved, lists the cell's 14 base
       layers as changed.

Review of release 2.0
=====================

The plan of release 2.0 (SGPM Search Engine Specification, section "Release
2.0: a compact derivative") and its two limits files were read against the
1.0 floorplan and drop records, the kit's macro views and the sign-off's
help. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The floorplan drop stage of 1.0 counts the stated macro power alone
       (28 mW). On the smaller die the cells' current per unit of row area
       rises by about 1.5, so the sign-off's drop could exceed 2% while the
       floorplan stage still passes.
     - serious
     - Before placement, the drop is computed with the whole 1.4 workload
       power at 0.909 ns per instance, the cells spread over the new rows,
       against 14 mV at TT less a margin of 1.215 found on the 1.4
       floorplan, and the grid is sized from it.
     - ``make compact-floorplan-drop``, a stage ahead of the scan swap: the
       north arrangement on the 1.4 grid fails it at 12.99 mV where the 1.0
       stage passes at 6.72 mV; the chosen floorplan and grid read 8.37 and
       8.10 mV against 11.52 mV. Its self-test fails on a missing table and
       on one instance at 10 W. The sign-off's drop at both grades.
   * - D2
     - Limits holding only a die area of at most 36,000 um2 pass a die of
       200.0 x 178.0 um, taller than the slot and with its M7 bands away from
       the core's buses.
     - serious
     - Both limits files bound the die width (219.8 to 224.5 um) and height
       (157.0 to 160.4 um) as well as the area, and both configurations hold
       the derived outline exactly with narrow goals.
     - The sign-off's goals at both grades (die 35,768 um2, 223.78 x
       159.84 um).
   * - D3
     - The regfiles cannot stand above a RAM column in the new height, since
       that stack needs 156.3 um and the core is 155.52 um high, and 1.0's
       ``nbr_*`` stretch has no part free of RAMs wide enough for them.
     - minor
     - The regfiles move to the north end of the central column, off the
       RAM columns, and the ``nbr_*`` pins follow them in the same order.
     - ``make compact-check-floorplan`` (regfiles off the RAM columns, under
       the ``nbr_*`` pins, pin order along each edge equal to release 1.5's)
       and the sign-off's frozen ``pin_order`` against the 1.5 final DEF;
       the arrangement comparison at global placement and global route.

Review of release 2.1
=====================

The plan of release 2.1 (SGPM Search Engine Specification, section "Release
2.1: power recovery on the compact derivative") and its two limits files
were read against the RTL, the layout flow, the 1.4 instance power, release
2.0's records and the sign-off's help. The findings are given in the
following table, each with the run or test that covers it (run record "Power
recovery of release 2.1").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Every flop is reset synchronously, so a gate opened only by its load
       condition stays shut during ``core_rst``. ``u_status_xfer.cu_count``
       would keep its count through a core reset and ``u_satd.total`` would
       add a partial sum to the first cost after it.
     - serious
     - A gated register with a reset is enabled by its load condition or
       ``core_rst`` (``cu_count``, ``total``, ``latency_max``). The
       snapshot registers take no ``core_rst``. Synchronisers,
       ``u_core_reset``, free-running counters and the spare flops stay on
       the ungated ``clk``.
     - ``make lowpower-bench-negative``: the core reset run fails on a copy
       without ``core_rst`` in ``u_count_gate`` (CU_COUNT reads
       ``xxxxxxxx``). ``make lowpower-reset-random`` on the final netlist
       from a random start passes in 3 of 3 seeds and fails on that copy in
       3 of 3. The bench misses the term removed from ``u_total_gate`` and
       ``u_max_gate``, which stay listed; the random start catches them in 3
       and 4 of 6 seeds (``make lowpower-reset-random-faults``) and the unit
       test of the latency check catches the second in 6 of 6.
   * - L2
     - The flow derives the die from the cell area, and gating moves that
       area toward the edge where the rule gives a smaller die with every pin
       moved. Ports and pin order alone would pass a moved pin.
     - serious
     - The core is set to 2.0's in ``lowpower/flow.patch``, and both
       configurations freeze ports, pins, pin order and outline against
       2.0's final DEF, with the LEF held equal to ``views/compact``'s.
     - The sign-off's frozen check (4 of 4) and rebuilt views at both
       grades; the LEF is byte for byte 2.0's.
   * - L3
     - The flow's macro taps walk the tree through buffers only, so a gate in
       a macro wrapper would leave the macro late behind it, near -55 ps of
       hold at its inputs.
     - serious
     - A macro gate, if taken, is the macro's tap in place of the buffer,
       ICGx4DC, at its place, and only if macro-write hold at FF stays at
       least 10 ps and its enable meets setup at SS.
     - Trial T5: enables met setup at SS, macro-write hold at FF fell to
       +9.3 ps and the equivalence check found the 12 macro clock pins
       changed. The lever stays out.
   * - L4
     - ``u_select.res_data`` is loaded on a condition that holds
       ``res_ready``, so a gate on it would end that port's path at an
       enable pin.
     - serious
     - No new gate enable depends combinationally on a port input.
       ``res_data`` keeps its enable multiplexer behind a coarse gate on
       ``complete``.
     - ``make lowpower-gate-fanin`` on the synthesized and final netlists
       (90 gates, no port; release 1.0's ``u_org_queue.u_edge_gate`` listed
       with ``org_valid``); its self-test fails on a planted ``res_ready``
       term. Port input setup at SS +21.3 ps.
   * - L5
     - The plan's list of ungated units was wrong and the gated-flop cost too
       high, so gating alone could not reach the goal.
     - minor
     - Three levers with their expected shares, written before layout.
     - ``lowpower/breakdown_2.0.rst``; gates 1.30 mW against 1.27 mW
       expected, tree 0.51 mW, clock buffers sized to their loads 0.60 mW,
       sizing on slack 0.01 mW.
   * - L6
     - The macro taps and the pins they drive are cell power, so macro gates
       would take part of the goal on the kit's abstract model.
     - minor
     - The 12% is met without macro gates, and their share is reported
       apart.
     - The record runs without macro gates (16.205 mW); trial T5 with them
       (16.113 mW, 0.09 mW of the cells' saving).
   * - L7
     - 2.1's flow through placement beside 2.0's would take CI past 20
       minutes.
     - minor
     - 2.1's flow through placement replaces 2.0's in CI; 2.0's bench and
       cases stay, and ``make signoff`` rebuilds its layout.
     - CI time in a clean clone (README, section "Release 2.1").

Review of release 3.0
=====================

The plan of release 3.0 (SGPM Search Engine Specification, section "Release
3.0: a derivative with deep memories") and its limits file were read against
the RTL of the prediction buffer, blend, original queue and latency check,
the 8-lane records, the layout settings and the kit's macro abstracts. The
findings are given in the following table, each with the run or test that
covers it (run records "Floorplan of release 3.0" and "First full pass of
release 3.0").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With A read at t, B at t+1 and A held a cycle, the operands reach the
       group select at issue + 4. The blend sampling at ``PBUF_LATENCY`` 3
       would take each word with the previous word's operands, and raising
       ``PBUF_LATENCY`` alone would give the second row the weights of the
       next word.
     - serious
     - ``PBUF_LATENCY`` 4, the weight input at side stage 2, the original
       queue's ``DELAY`` equal to ``PBUF_LATENCY``, and the set released one
       cycle after the pop. The specification's stage table and the
       interface's result timing follow.
     - The 3.0 bench at 8 lanes, every result compared with the model
       (11 of 11 runs). ``make deep-bench-negative``: the copy with
       ``PBUF_LATENCY`` left at 3 fails the workload on its results
       (``CU 0 result e002004580Xxxxxx, expected e00e006010800626``).
   * - K2
     - A LATENCY of 18 would not kill the time-stamp mutant, since its step
       of 0x81 gives 129 x L mod 256, equal to L for every even L. The bound
       also runs from the last read, which is the B read.
     - minor
     - The stamp is taken one cycle after the issue of the last word, at
       the B read, so LATENCY reads 17. The interface restates the
       definition.
     - Sign-off mutants: mutant 16 (bit 7 of ``now`` inverted before the
       increment) is caught by ``+test=misaligned``. ``make
       deep-latency-unit`` passes 6 of 6 seeds on 3.0's module and fails 6
       of 6 on 2.1's and on the 0x81 step.
   * - K3
     - A release one word early cannot make a same-cycle read and write, so
       a same-cycle assertion alone would pass that negative copy.
     - minor
     - ``a_ownership`` in ``sgpm_pbuf`` fails a write to a set that the read
       issue still holds, beside ``a_read_write`` in the wrapper. The
       negative copy releases the set at the first word of its last
       candidate.
     - Both assertions in every bench run. The negative copy fails on
       ``sgpm_pbuf: write to set 0, which the read issue still holds``.
   * - K4
     - The 256x256's pins are drawn like the regfile's, which gave 369
       router markers at the via enclosure in 1.0's first route, and the
       flow's pin treatment named the regfile master only.
     - minor
     - The RAM pins are entered on M4 from outside with a blockage of their
       own, like the regfiles' (``deep/flow.patch``, global routing).
     - 0 router markers on RAM pins in the detailed route of a trial and of
       the first full pass (``make deep-pin-markers``), 0 routing
       violations in all.
   * - K5
     - The RAM is 84 um of a 142.56 um core height, so rows above and below
       it still lie under the bands.
     - minor
     - The share is stated (16.37% of the row area) and the command unit
       and register block are fenced into those rows at a 40% density cap
       during global placement.
     - Routing use over the band rows at global route 5.7% (centred) and
       5.2% (low) against 28.2% and 28.4% elsewhere, no overflow in either
       arrangement.
   * - K6
     - A third synthesis and an 8-lane bench would add to CI's 19 min 4 s.
     - minor
     - 3.0's sources and flow through placement replace 2.1's flow through
       placement in CI. CI time is measured in a clean clone.
     - CI time in a clean clone (README, section "Release 3.0").
   * - K7
     - The kit's model of the 256x256 drives ``rd_out`` to X after a cycle
       with ``ce_in`` low and reads the old word in a write cycle. The
       project's first model held ``rd_out`` when not read, so a read
       register that also took the RAM's word in a cycle after no read
       would have passed every run.
     - serious
     - The project's model reads as the kit's does and keeps only the
       replacing write. The design was not changed: its read registers are
       clocked only in the cycle after a read.
     - The 3.0 bench (11 of 11 runs) and the four-state reset on the model.
       ``make deep-bench-negative``: the copy with the read register clocked
       in every cycle fails the workload on its results, and passed it on
       the first model. ``make deep-macro-read`` compares the model with
       the kit's in four states (4 of 4 seeds) and fails a model that holds
       ``rd_out``. Release 2.1's bench on 2.1's design with a 64x256 model
       of the same read behaviour passes 11 of 11 runs (run record
       "Sign-off of release 3.0").
   * - K8
     - The final stage writes its DEF and netlist beside the database, and
       make held them as targets without a recipe, so it did not read their
       new dates in the call that rebuilt them, and the GDS, picture and
       views stayed those of the previous database until the next call.
     - minor
     - The database, DEF and netlist are one grouped target of the final
       stage's recipe, and ``make deep-layout`` asks for its goals once.
     - A change to an input of the ECO stage followed by one ``make deep``
       rebuilt the final DEF and, in the same call, the GDS, picture and
       views (run record "Sign-off of release 3.0").
   * - K9
     - The whole sign-off on the frozen RTL left mutants 25 and 104 alive
       and replaced or set aside six more, none of them reviewed one by
       one.
     - minor
     - Each was read against the RTL. Mutant 104 is killed by ``make
       deep-latency-unit-max``, and the other seven are equivalent, each
       with its reason. The design and the draw are unchanged.
     - SGPM Search Engine Verification, section "Survivors of the frozen
       RTL".
   * - K10
     - Release 2.1's open-cycle check of the clock gates was not run on 3.0,
       whose buffer has new read, hold, write and select gates.
     - minor
     - The check runs on 3.0's workload against a table written from the
       enables. It found the B-address gate open on every A read, 3,172
       cycles more than its registers need (about 2 uW), which stays with
       the RTL frozen.
     - ``make deep-gate-activity`` (104 gates pass) and its self-test.

Review of release 3.1
=====================

The plan of release 3.1 (SGPM Search Engine Specification, section "Release
3.1: area recovery on the deep-memory derivative") and its limits file were
read against 3.0's RTL widths, records, layout settings and CI time, at the
data's extremes and against the area and outline budgets. The findings are
given in the following table, each with the run or test that covers it (run
records "Area of release 3.0" and "Release 3.1 trials and first full pass").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A test at all-0 or all-1023 samples leaves only the DC coefficient,
       so every group, pair and block sum is 65,472. A group sum cut to 16
       bits, a pair to 17 or a cost to 22 passes the unit tests, the bench
       and a comparison whose stimulus holds no CU at the bounds.
     - serious
     - The port comparison adds nine CUs at the SATD's bounds (8x8, 16x16
       and 32x32, zero neighbours, group, pair and whole-block patterns:
       98,208, 139,128 and 294,624, and 4,713,984 for a 32x32). Its negative
       copies narrow one sum by one bit.
     - ``make area-compare`` (12 of 12 runs identical) and ``make
       area-compare-negative``: each of the three narrowed copies passes the
       11 bench runs and fails the bound run on ``res_data``.
   * - A2
     - The goal needs 525.6 um2, while levers 2, 3 and 5 were expected to
       give 350 to 700, and lever 4's widths already equal the Hadamard's
       bounds. The die also shrinks only in steps.
     - serious
     - Goal 7,370 um2 from the levers' middles, lever 4 counted per change,
       the outline given by its two thresholds.
     - The breakdown (``area/breakdown_3.0.rst``), the trial table and the
       whole sign-off's ``cell_area_um2`` goal.
   * - A3
     - An area mapping about 3% slower on the command descriptor's path into
       the reference ring makes it fail, and repair gives the area back.
     - serious
     - Lever 3 is judged after repair at global route. The synthesis maps
       every cone against the 1.0 ns clock at each effort and has no goal
       per cone. Its area goal kept 3.0's netlist, and the highest effort
       took 50 um2 from it with the clock still met. Five endpoints were
       within 40 ps at SS in 3.0's sign-off, all ``u_satd.group_q``.
     - Trial table at global route (WNS and cell area after repair).
   * - A4
     - 3.0's CI took 1,187 s of 1,200, and 3.1 adds a bench, a comparison of
       two RTL builds on 22 runs and unit tests.
     - serious
     - The comparison replaces 3.0's bench run in CI and runs 3.1's bench on
       3.1 beside 3.0 in one simulation. 3.0's unit checks stay, and the
       negative copies run outside CI.
     - CI time in a clean clone.
   * - A5
     - The island grid takes whole pitches, rounded down, so 23.5 um gives
       8 x 5 on a core lower than 142.56 um, one place short.
     - serious
     - Pitch 23.0 um, 41 islands, reach 26 um.
     - The spare count and island map checks on 3.1's layout (8 x 6 grid on
       the 140.40 um core).

Figures rechecked
=================

The following figures of the architecture were derived again in the SGPM
Search Engine Specification and hold: the macro area
(13,011 um2), the cycles per CTU (6,144 at 16 lanes and 12,288 at 8), the
capacity of the neighbour store (seven 32x32 CUs), the prediction window
(every mode reads inside its 129 samples), the SATD and result widths (23 bits,
61 of 64 result bits), the command length (at most three beats), the pin counts
against the edges, the port budgets at the slow and fast corners, the macro read
path (240 ps derated clock to output into a channel register), the early macro
clock branch and the absence of deadlock with ``res_ready`` held low.
Malformed command fields are run by ``+test=edge``. The absence of deadlock
with the result queue full is run to its limit by ``+test=result_full``
(item R14).
