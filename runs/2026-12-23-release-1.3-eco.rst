=====================================
The functional ECO of release 1.3
=====================================

.. sectnum::
   :suffix: .

Run
===

Release 1.3 adds ``ncand`` - 1 to result bits 63:61 and REVISION 1 to CONFIG
bits 11:8 as an ECO on the routed 1.0 database under release 1.1's
constraints (SGPM Search Engine Specification, section "Release 1.3:
candidate count and revision"). ``make eco-r13`` runs every stage from the
patches in ``eco/r13`` into ``build/eco_r13``, with the layout tool on its
default 4 threads. The figures below come from the build of commit b02fcce
with the fixes of section 5, and from the whole sign-off of
``signoff/sgpm_r13.toml`` on that build (run 2 of section 5).

Compare points
==============

The patched RTL was synthesised with the script and constraints of 1.0, in
37,963 cells with 12,286 registers (1.0: 37,828 and 12,262).
``eco/r13/eco_patch.py`` simulated the next-state input of every register
and every output port of both netlists on 8,192 random vectors, with the same
values on the register outputs and inputs of both. The register-by-register
run of the equivalence checker (``make compare-netlists``) on the same two
netlists named the same points and no undecided one, and the script fails
when the two lists differ (seen once on a report with one point left out).
The compare report (``build/eco_r13/patch/compare.rpt``) reads::

    registers in the released netlist  12348
    registers in the patched netlist   12372
    registers common to both           12348 (same names)
      of them with another drive       25 (size only; the layout keeps its own)
    registers added                    24
    registers removed                  0
    compare points simulated           27282 (8192 random vectors each)
    equivalence run, register by register  the same 4 points differ, 24 new registers without partner, 0 undecided

    Compare points whose function differs
      register  u_select.res_data[61]$_DFFE_PP_/D
      register  u_select.res_data[62]$_DFFE_PP_/D
      register  u_select.res_data[63]$_DFFE_PP_/D
      port      ahb_hrdata[8]
      new       u_select.header_count[0]$_DFFE_PP_ ... [23] (24 registers)

Every register of 1.0 kept its name and its next-state function (review item
E1). ``ahb_hrdata[8]`` is among the points although it lies in no register's
cone (E3).

Patch and placement
===================

The cones of the 28 points were copied from the patched netlist into the
1.0 final database. Each net of a cone whose simulated function already
exists in the database was taken from there, the copy of the nearest driver
to the result queue. 35 nets were reused, among them ``net2482``,
``net3785``, ``net3787`` and ``net2481`` (the handshake and ``out_load`` terms
that load the ``res_data`` flops), the eight read-pointer decodes
(``net2174`` to ``net5135``) and the header entries' write enables
(``_16515_`` to ``_16667_``), so the ``res_ready`` path gained loads but no
copied logic (E6). The copy was 24 scan flops (SDFH, as the scan swap makes
them) and 70 gates. Each count flop took the clock net of its own entry's
first header flop, ``u_select.header[9e]`` (E2), so all 24 sit on ``clk``
leaves and none on an entry clock. The gates that held ``res_data[63:61]``
(``_44108_`` to ``_44110_``) and the old read-multiplexer gate of
``ahb_hrdata[8]`` (``_42132_``) were left without a load and swept (E4). The
port buffer of ``ahb_hrdata[8]`` was kept.

The fill was taken out, the new cells were started at the centre of their
placed neighbours and legalised with every start cell locked (largest move
6.0 um), and every fill cell that no new cell covered went back under its own
name and place. 612 of 743,902 fill cells stayed out, and the flow's fill
stage placed 72 new ones in the gaps.

The new flops went into the ``clk`` chains ahead of the flop where each adds
the least wire, with the shares of E5: chains 0 to 2 and 9 to 14 took two and
chains 3 to 8 one, so all 15 hold 814 or 815 flops. The scan report of the
ECO (``build/eco_r13/layout/reports/scan_chains.rpt``) is written from the
traced chains. Six chains run nowhere near the result queue, so the new
links are long: the 64 nets on new flops have 3,336 um of half-perimeter,
2,952 um of it on scan links, the longest 167 um.

Timing at global route
======================

The ECO was judged at global route, on the new flops' data and scan inputs,
the three changed ``res_data`` flops and the scan inputs after each new flop,
at SS and FF. The figures of each round are given in the following table
(``build/eco_r13/layout/reports/eco_r13_timing_*.rpt``), in ps.

=============================  ================  ==============  ================
Round                          New ends, setup   New ends, hold  Whole design
=============================  ================  ==============  ================
Patch as copied                -22.7             -2.7            -22.7 / -2.7
Setup repair, start held       +61.8             -2.4            +16.3 / -2.4
Hold padding (7 delay cells)   +61.8             +14.7           +16.3 / +6.4
=============================  ================  ==============  ================

The copied selection of the count hung on the ``res_ready`` decode, as bits
60:0 do, but came from synthesis in RVT. The worst path ran from
``res_ready`` through ``rebuffer2177`` (fanout 44) into a copied OA222x2_R of
84 ps and an AO21 that drove 5.8 fF to ``res_data[63]``. The repair, with
every start cell and net held so that it could only size, swap and buffer
the new cells, added 10 cells and took the new ends to +61.8 ps. The
whole-design figures are 1.0's own ends under the global-route estimate,
which the ECO does not touch (1.0 read +16.3 / +10.0 at the same stage).
Five scan links were under the 10 ps target and took seven BUFx2 delay
cells. Detailed routing was then started and ended with 0 violations after
four passes (33 in the first).

Failed attempts
===============

1. The first whole sign-off of the ECO failed on parasitics (69 nets without
   parasitics, ``clknet_leaf_62_clk`` among them), on hold at FF
   (-0.4 ps, ``u_select.header_count[23]`` to ``u_ref.win_main_top[398]/SI``)
   and with power and drop unable to run ("net
   ``u_select.header_count\[10\]$_DFFE_PP_`` not found"). The new flops had
   been created with plain brackets, where the database keeps them escaped,
   so the extracted nets and the netlist named their pins differently. The
   stage now escapes the names, and the second run passed all three. Its
   ``floorplan_hclk_pin`` fault was also not caught. The 1.0 fault patches
   the pin plan, which only moves a pin when the layout runs again, and the
   ECO does not run it. The ECO's configuration now plants a moved ``hclk``
   in the ECO's final layout (``tests/faults/eco_r13_hclk_moved.patch``),
   which the check fails as "FAIL  pin_sides".
2. Make runs at 8 threads rebuilt the 1.0 database twice, because the stage
   stamps hold the layout command line with its thread count. The 1.0 final
   DEF and netlist rebuilt at the default of 4 threads are byte-identical to
   the clean build of release 1.2. The ECO stages are only run at 4 threads.

Sign-off
========

Run 2 of ``signoff/sgpm_r13.toml`` (13 min 35 s, with ``--record``) ended::

    PASS  frozen       8 of 8 items passed, 190 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  gatesim      22 of 22 items passed, 218 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 54 s
    SIGNOFF PASS sgpm_r13: 31 passed; not applicable: antenna, levels, record

Its frozen figures are cells added 111, removed 4, resized 0, moved 0 and
nets rerouted 197. The project's checks passed on the ECO layout: the scan
shift through all 16 chains (12,286 flops), the four-state reset on the
patched RTL and the netlist (CONFIG 0x00000110 after reset), the SLVT share
(3.0%) and the floorplan and scan check (clk chains of 814 to 815).

Before and after
================

The main figures are compared with the 1.0 layout under release 1.1's
constraints in the following table. Chains 0 to 2 keep their inversion at
815 flops, and chains 3 to 8 become true at 814. The figures come from the
sign-off of release 1.1
(``build/signoff/sgpm_eco``) and run 2 above (``scripts/compare_runs.py``).

===================================  ===================  ===================
Figure                               1.0 layout (1.1)     Release 1.3
===================================  ===================  ===================
Placed cells                         49,666               49,773
Cells added / removed                                     111 / 4
Cells resized / moved                                     0 / 0
Nets rerouted                                             197
Cell area                            8,176.0 um2          8,192.4 um2
Wire length                          426,469 um           431,785 um
Setup SS func, register to register  +33.4 ps             +33.4 ps
Setup SS func, port input            +73.8 ps             +68.2 ps
Setup SS func, port output           +150.1 ps            +150.4 ps
Setup SS func, scan                  +179.9 ps            +175.0 ps
Setup SS shift, port to port         +81.7 ps             +80.6 ps
Hold FF func, register to register   +9.2 ps              +9.2 ps
Hold FF func, port input             +9.0 ps              +9.1 ps
Hold FF func, scan                   +9.4 ps              +9.0 ps
Hold SS func, scan                   +22.7 ps             +22.6 ps
Power, TT, workload                  77.43 mW             77.42 mW
Static drop VDD / VSS                1.50% / 1.26%        1.50% / 1.26%
``clk`` skew / port skew, SS         30.1 / 8.5 ps        30.5 / 9.0 ps
Clock slew at TT, worst              31.1 ps              35.6 ps
Scan chains 0-8 on ``clk``           813, inverted        815 / 814 (3-8)
Scan chains 9-14 on ``clk``          812, true            814, true
Sign-off run time                    903 s (clean run)    815 s
===================================  ===================  ===================

The result ports are compared in the following table, from
``make eco-r13-ports`` on the flow's extraction of both layouts, in ps. The
``res_ready`` group is the input path into all 64 ``res_data`` flops.

===========================  ================  ================
Group, func, setup / hold    1.0 layout        Release 1.3
===========================  ================  ================
``res_ready``, SS            +70.9 / +50.0     +64.8 / +49.9
``res_ready``, FF            +242.6 / +12.6    +237.0 / +12.6
``res_data[63:61]``, SS      +275.5 / +85.3    +234.9 / +117.1
``res_data[63:61]``, FF      +372.2 / +39.9    +356.3 / +55.1
``res_data[60:0]``, SS       +223.6 / +86.2    +223.2 / +86.8
``ahb_hrdata[8]``, SS        +673.4 / +125.1   +643.4 / +148.1
===========================  ================  ================

The ``res_ready`` margin lost 6 ps to the loads that the count selection adds
to the read-pointer decodes. Every other class moved by under 5 ps.

Margins by class
================

The worst slack of every class in each mode and corner, as
``scripts/compare_runs.py --before build/signoff/sgpm_eco --after
build/signoff/sgpm_r13`` printed it, in ps::

    worst slack in ps by class, build/signoff/sgpm_eco -> build/signoff/sgpm_r13
      check                class                     before     after
      setup func SS        port input                  73.8      68.2
      setup func SS        port output                150.1     150.4
      setup func SS        macro write                227.2     227.6
      setup func SS        crossing                   181.0     180.9
      setup func SS        register to register        33.4      33.4
      setup func SS        scan                       179.9     175.0
      setup func TT        port input                 183.1     178.1
      setup func TT        port output                234.5     234.2
      setup func TT        macro read                 611.7     612.0
      setup func TT        macro write                460.6     460.8
      setup func TT        crossing                   434.2     434.2
      setup func TT        register to register       304.5     304.5
      setup func TT        scan                       259.8     255.7
      setup func FF        port input                 242.5     236.8
      setup func FF        port output                278.9     279.1
      setup func FF        macro read                 572.7     572.8
      setup func FF        macro write                581.1     581.2
      setup func FF        crossing                   574.9     574.9
      setup func FF        register to register       445.6     446.1
      setup func FF        scan                       305.8     303.0
      setup shift SS       port to port                81.7      80.6
      setup shift SS       port input                 290.8     289.0
      setup shift SS       port output               8488.0    8487.0
      setup shift SS       macro write               9227.2    9227.6
      setup shift SS       crossing                   824.0     824.0
      setup shift SS       register to register      9033.4    9033.4
      setup shift SS       scan                      9179.9    9175.0
      setup shift TT       port to port               191.0     190.3
      setup shift TT       port input                 511.2     510.1
      setup shift TT       port output               8648.7    8648.2
      setup shift TT       macro read                9611.7    9612.0
      setup shift TT       macro write               9460.6    9460.8
      setup shift TT       crossing                   881.3     881.3
      setup shift TT       register to register      9304.5    9304.5
      setup shift TT       scan                      9259.8    9255.7
      setup shift FF       port to port               254.2     253.8
      setup shift FF       port input                 632.7     631.8
      setup shift FF       port output               8738.3    8738.0
      setup shift FF       macro read                9572.7    9572.8
      setup shift FF       macro write               9581.1    9581.2
      setup shift FF       crossing                   911.6     911.6
      setup shift FF       register to register      9445.6    9446.1
      setup shift FF       scan                      9305.8    9303.0
      hold func SS         port input                  37.0      37.0
      hold func SS         port output                108.6     108.6
      hold func SS         macro read                 148.0     147.5
      hold func SS         macro write                 64.3      64.3
      hold func SS         crossing                   130.4     130.0
      hold func SS         register to register        27.5      27.4
      hold func SS         scan                        22.7      22.6
      hold func TT         port input                  18.6      18.6
      hold func TT         port output                 71.7      71.7
      hold func TT         macro read                 154.8     154.5
      hold func TT         macro write                 30.2      30.2
      hold func TT         crossing                    91.0      90.7
      hold func TT         register to register        17.1      17.1
      hold func TT         scan                        15.1      15.1
      hold func FF         port input                   9.0       9.1
      hold func FF         port output                 50.3      50.3
      hold func FF         macro write                 10.3      10.3
      hold func FF         crossing                    67.2      67.0
      hold func FF         register to register         9.2       9.2
      hold func FF         scan                         9.4       9.0
      hold shift SS        port input                  37.0      37.0
      hold shift SS        port output                108.6     108.6
      hold shift SS        macro read                 148.0     147.5
      hold shift SS        macro write                 64.3      64.3
      hold shift SS        crossing                   130.4     130.0
      hold shift SS        register to register        27.5      27.4
      hold shift SS        scan                        22.7      22.6
      hold shift TT        port input                  18.6      18.6
      hold shift TT        port output                 71.7      71.7
      hold shift TT        macro read                 154.8     154.5
      hold shift TT        macro write                 30.2      30.2
      hold shift TT        crossing                    91.0      90.7
      hold shift TT        register to register        17.1      17.1
      hold shift TT        scan                        15.1      15.1
      hold shift FF        port input                   9.0       9.1
      hold shift FF        port output                 50.3      50.3
      hold shift FF        macro write                 10.3      10.3
      hold shift FF        crossing                    67.2      67.0

The grade's database
====================

The patch step alone was run with the grade's final netlist and DEF as its
target (``build/grade/layout``): the same 28 points, 94 cells to add and 35
nets reused, and the port buffer of ``ahb_hrdata[8]`` found under its own
name there (``output3960``). The layout stages were not run on the grade,
which keeps release 1.2's function.

Not checked
===========

The power and drop figures rest on the stated macro power and typical-only
macro views, as in 1.0. The ECO's scan links were timed in func at 1 ns and
in shift, and flushed by the scan shift check, but no ATPG was run.
