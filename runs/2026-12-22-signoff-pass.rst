====================================
Whole sign-off on the closed layout
====================================

.. sectnum::
   :suffix: .

Design
======

The closed layout (run route-closure in ``runs.csv``, with the denser M8 mesh
of the grid-drop record) was rebuilt from a clean checkout of commit 4b3921b
and signed off in one sequence::

    make gds final views check-floorplan THREADS=8
    make checks CHECK_DB=build/layout/6_final.odb
    signoff run signoff/sgpm.toml --record -j 8

The layout stages took about four minutes and the sign-off command 18
minutes. A rebuild of the same stages in the working tree, after the layout
tool's own options moved into one hook file, gave a byte-identical final DEF.

Result
======

The command ended as follows::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  routing      6 of 6 items passed, 815 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1051 s
            drop/VDD: 1.4986 % (at most 2), 10.5 mV at macro_clkbuf_04801 (68.472, 177.39)
            drop/VSS: 1.2554 % (at most 2), 8.79 mV at u_pbuf.g_set[1].u_group.g_macro[3].u_ram.u_macro
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sgpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures and the first sign-off's are compared in the following table.

=====================================  ===================  ===================
Figure                                 First sign-off       This run
=====================================  ===================  ===================
Setup slack, func, SS                  +28.6 ps             +31.6 ps
Setup slack, shift, SS                 +167.7 ps            +83.4 ps
Hold slack, FF                         -3.5 ps              +3.5 ps
Hold slack, SS                         +2.6 ps              +19.2 ps
Clock latency / skew, clk, SS          278 / 18 ps          231 / 31 ps
Port skew                              8.2 ps               8.8 ps
Placed cells / cell area               47,959 / 8,059 um2   48,143 / 8,053 um2
Power, workload at TT                  77.5 mW              77.4 mW
Static drop, VDD / VSS                 2.68% / 1.67%        1.50% / 1.26%
Router markers                         370                  0
Wire length                            430,475 um           425,500 um
=====================================  ===================  ===================

The project's own checks on the same final layout passed: the floorplan and
scan targets (utilisation 45.62% at the floorplan, both M7 bands free, every
pin on its edge, the macros as planned), the shift through all 16 chains
(nine chains of 813 flops and the hclk chain of 73 invert, six of 812 do not),
the four-state reset check on the RTL and the final netlist, and an SLVT
share of 3.0% of the cells.

What is thin or unchecked
=========================

The FF hold slack of +3.5 ps and the VDD drop of 1.50% leave little margin.
Every figure through the SRAM macros rests on their typical-only timing views
(derated by 10%) and on the stated macro power, so those figures are
estimates. The DRC deck checked 99 of the die's 494 windows, and 65,249
markers lie in rules that stock blocks also break. No ECO under a frozen
start was run.
