========================
First whole sign-off run
========================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit 50b3e49, which added this record.

The whole sign-off command ran once on the first routed layout (run
route-first in ``runs.csv``), in both modes at the SS, TT and FF corners::

    signoff run signoff/sgpm.toml -D layout=<copy of build/layout/6_final> -j 6

It took 22 minutes. Of 34 checks, 24 passed, five were not applicable
(antenna, frozen, rebuilt, levels, faults) and five failed: routing, ir,
slack, electrical and record.

Failures and diagnosis
======================

The failing lines of the report are quoted below::

    FAIL  electrical   fail port_buffers: 105 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
    FAIL  slack        fail hold/func/FF: -0.003529 ns (at least 0), scan_in[4] to u_satd.u_transpose.g_buffer[0].g_group[3].rows[163]$_DFF_P_/SI; 4 of 26038 endpoints miss
    FAIL  ir           fail drop/VDD: 2.6833 % (at most 2), 18.8 mV at macro_clkbuf_04272 (68.472, 177.39)
    FAIL  routing      fail rules/Metal_Spacing/M4: 209 ... VDD and _14377_ at 66.749 146.052 um ...
                       fail rules/Short/M4: 1 ... _13287_ and inst:u_pbuf.g_set[0].u_group.g_macro[0].u_ram.u_macro at 35.370 83.580 um
    ERROR record       runs/signoff.csv has no row for sgpm

- Port buffers: the flow inserts no buffer behind the input ports and ahead
  of the output ports, so 105 ports reach logic directly. The next layout
  buffers every port.
- Hold: four scan inputs reach the first flops of their chains through two
  inverters only. The FF corner misses by 3.5 ps, which the hold repair of
  the flow did not see because it repaired on estimated wires. An ECO on the
  routed database is the fix.
- Static drop: the check runs at the typical corner (0.7 V) with the
  workload's power of 77.5 mW, 61.7 mW of it in the macros (their Liberty power
  at the workload's activity and the stated 28 mW on top). The drop peaks
  beside the neighbour-store regfiles in the north-west (x 58 to 78 um,
  y 145 to 182 um), while the centre stays under 4 mV and the outer macro
  columns reach 11 mV. The grid around the regfiles is strengthened next.
- Routing: the router's wires into the regfile pins at x = 66.75 um sit too
  close to the regfile's own M4 supply pins, which begin 48 nm inside the
  macro (369 of the 370 markers), and one wire touches a fakeram obstruction.
- Record: runs/signoff.csv is written by the first run that is kept as the
  reference.

Figures
=======

The main figures of the run are given in the following table.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack, func, SS                  +28.6 ps
Hold slack, func, FF                   -3.5 ps
Clock latency / skew, clk, SS          278 / 18 ps
Placed cells / cell area               47,959 / 8,059 um2
Die                                    254.02 x 181.44 um
Utilisation after routing              48.0%
Power, workload at TT                  77.5 mW
Static drop, VDD                       2.68% (18.8 mV)
Cycles per CTU / latency               8,642 / 16
Coverage, lines / branches             99.3% / 97.8%
Mutants, all / control                 93.3% / 100%
Router markers                         370
=====================================  ==============

The DRC deck found no marker outside the rules that stock blocks also break
(99 of 494 windows checked), and LVS traced every pin. Figures that rest on
the macros are estimates, because their Liberty views are typical only.
