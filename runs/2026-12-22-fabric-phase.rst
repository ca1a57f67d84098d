======================================
Crossings with a drifting fabric phase
======================================

.. sectnum::
   :suffix: .

Design
======

Until commit 83beea8 the testbench ran ``hclk`` at exactly twice the core
period with a fixed offset of 0.37 ns. Every synchroniser, the status snapshot
and the fabric reset path therefore saw one alignment of the two clocks only.

Five runs now take a fabric period of an odd number of picoseconds, slower than
2.0 ns, from the plusarg ``+hclk_ns``. At the simulator's resolution of 1 ps
such a period is coprime with the core period of 1,000 ps, so the rising edge
of ``hclk`` moves against ``clk`` at every fabric cycle and reaches each of the
1,000 picosecond alignments once in 1,000 fabric cycles. The workload, stall,
misaligned and edge runs keep the period of 2.0 ns.

The register run also gained two checks of the status crossing. While its six
CUs run, a second thread reads CU_COUNT back to back, and each value must be
no less than the one before and no more than the results taken so far. After
the traffic, 200 reads each of CU_COUNT and LATENCY must return the final
values, one snapshot handshake per read. These reads lengthen the run from 344
to 1,144 fabric cycles, so that it too passes through every alignment.

Result
======

The runs with a drifting phase, with their lengths from the simulator at
commit 4893f28, are given in the following table. Every run passed, and no
RTL change was needed.

==========================  ========  ==========  ===========  ==========  =======
Run                         ``hclk``  clk cycles  hclk cycles  Alignments  Result
==========================  ========  ==========  ===========  ==========  =======
``+test=core_reset``        2.293 ns       2,389        1,042       1,000  pass
``+test=fabric_reset``      2.137 ns       2,378        1,113       1,000  pass
``+test=registers``         2.411 ns       2,757        1,144       1,000  pass
``+test=test_mode``         2.719 ns       3,874        1,425       1,000  pass
``+test=handover``          2.053 ns       2,321        1,131       1,000  pass
==========================  ========  ==========  ===========  ==========  =======

The new CU_COUNT checks were seen to fail once, in a run of the register test
by hand at commit 83beea8 on a copy of the RTL whose snapshot loaded the count
plus one. The run failed on the reset value, after a write, and on the first
read during traffic. Its log was not kept.

A bench change is a test change, so the testbench, coverage, mutants and
gate-level simulation were run again by the whole sign-off of the layout with
the raised hold target (run record "Margins by path class") and by the sign-off
of the head (run record "Sign-off of the head and release 1.0").

What is still not checked
=========================

Each synchroniser still simulates as two ideal flops, so a late sample that
resolves one cycle later is never injected. The drift moves the sampling edge
over every alignment, which exercises the one-cycle uncertainty of each
crossing from the ordering of the edges alone.
