=====================================
First full pass of release 3.0
=====================================

.. sectnum::
   :suffix: .

First pass
==========

``make deep THREADS=8`` on the first netlist (36,439 cells) ran from the
floorplan through GDS in 1 min 57 s: no overflow at global route, 0
violations after detailed routing and both ECO passes, WNS +10.6 ps at SS,
hold +10.8 ps at FF, 48,252 placed cells. The whole sign-off of
``signoff/sgpm_deep.toml`` on it failed, by class:

=============  ================================================================  ==============================
Class          Finding                                                           Cause
=============  ================================================================  ==============================
rtl            ERROR: ``$mem_v2`` in no Liberty file and no macro                the blend's weight stage
                                                                                 registers were unpacked arrays
crossings      FAIL: 262 crossings from ``rst_n`` to resets and gate enables      consensus term in the core
               with no entry                                                     reset select
faults         ERROR: ``floorplan_hclk_pin`` fails without the fault              the fault copy lacked 2.1's
                                                                                 final DEF
=============  ================================================================  ==============================

The project's gate fan-in check (``lowpower/gate_fanin.py``) found the same
cause on four gates: ``ENA depends on port rst_n`` for ``u_count_gate``,
``u_total_gate``, ``u_max_gate`` and ``u_edge_gate``. Synthesis had built
``core_rst = test_mode ? !rst_n : !stage2`` as an OA222 with the consensus
term ``(rst_n | stage2)``, through which ``rst_n`` stays in the cone with
``test_mode`` at 0. A first fix with one kept AO22 still failed the crossing
check, which cuts a path only where the case analysis makes a net constant.
The select is now an AND2 of ``test_mode`` and the inverted pin, constant 0
in function, into a kept AO21 (``u_core_reset.u_bypass_pin``,
``u_bypass``). The weight stage registers became packed arrays, and the
fault names the reference DEF among its needs. The scan shift check of the
first ``make deep-checks`` failed on a netlist written from the earlier
database (``ends differ from the report``); the check netlist is now dropped
whenever the final database's content changes.

Second pass
===========

The frozen netlist (36,003 cells) was laid out with ``make deep`` at
``THREADS`` 4 in 2 min 5 s (final DEF md5 902b487f). The whole sign-off
(``signoff run signoff/sgpm_deep.toml --record -j 6``, 1,079 s) gave SIGNOFF
PASS (30 passed; frozen, antenna, levels and record not applicable), with the
figures in the following table.

======================================  ===========  ========================
Figure                                  Limit        Result
======================================  ===========  ========================
Setup slack at SS, func and shift       >= 0         +19.5 ps
Hold slack at FF                        >= 0         +9.1 ps
Cycles per CTU                          16,000       13,658
LATENCY                                 22           17
Cells (synthesis)                       96,000       35,999
Placed cells / cell area                             47,036 / 7,877.1 um2
Die / core area                                      30,203 / 28,699 um2
Power on the workload at TT                          43.81 mW
Static drop                             2%           1.35% (9.44 mV)
DRC violations                          0            0
Line / branch coverage                  90%          99.3% / 96.5%
Mutants, all / control                  85% / 70%    96.7% / 95%
Routed wire                                          326,360 um
======================================  ===========  ========================

The project's own checks on the same layout (``make deep-checks`` and
``make deep-own-selftest``) passed: floorplan and scan rules (15 rules),
the scan shift through all 16 chains, the four-state reset on the RTL and the
final netlist with CONFIG 0x00000608, the spare count and the tie query at
REVISION 6, every standard cell within 20.83 um of an island (limit 26),
SLVT 5.1% (limit 25%), the clock at every register (``clk`` insertion
258.4 ps at SS, every register within 16.4 ps of the mean, port registers
within 13.4 ps; 1.6 ps on ``hclk``), the RAM clock pins 49.7 ps early and the
gate enables free of ports. Each self-test failed its broken inputs.

Not checked
===========

The layout was built once at each thread count (4 and 8 gave the same DEF on
the first netlist). No release run (``--release``) was made, since the
outline has yet to join the limits.
