==============================
Bench and synthesis at 8 lanes
==============================

.. sectnum::
   :suffix: .

Design
======

``LANES`` = 8 lies inside the accepted range of the SGPM Search Engine
Specification, section 1, but the sign-off testbench cannot set a parameter and
always runs 16 lanes. ``make lanes`` runs every run of the sign-off testbench,
with the same plusargs, on the RTL at ``BENCH_LANES`` (8 by default) and then
synthesizes that width with the sign-off synthesis script. It is not part of CI
or of the sign-off. The testbench reads CONFIG at the start of each run and
expects LATENCY 17 at 8 lanes.

Result
======

``make lanes`` at commit 4893f28 printed the following::

    PASS +test=workload                           run length: 27383 clk cycles, 13692 hclk cycles
    PASS +test=stalls +seed=1                     run length: 2695 clk cycles, 1348 hclk cycles
    PASS +test=stalls +seed=2                     run length: 1831 clk cycles, 916 hclk cycles
    PASS +test=core_reset +hclk_ns=2.293          run length: 3049 clk cycles, 1330 hclk cycles
    PASS +test=fabric_reset +hclk_ns=2.137        run length: 2927 clk cycles, 1370 hclk cycles
    PASS +test=registers +hclk_ns=2.411           run length: 2916 clk cycles, 1210 hclk cycles
    PASS +test=misaligned                         run length: 2417 clk cycles, 1209 hclk cycles
    PASS +test=edge                               run length: 7023 clk cycles, 3512 hclk cycles
    PASS +test=test_mode +hclk_ns=2.719           run length: 5073 clk cycles, 1866 hclk cycles
    PASS +test=handover +hclk_ns=2.053            run length: 2510 clk cycles, 1223 hclk cycles
    bench at LANES=8: 0 of 10 runs failed

The figures of both widths are compared in the following table. The 16-lane
figures come from the sign-off bench and synthesis of the same commit. The
cell counts leave out the ten macros.

=============================  =========  =========
Figure                         16 lanes   8 lanes
=============================  =========  =========
Runs passed                    10 of 10   10 of 10
Cycles per CTU (workload)      8,642      13,650
LATENCY                        16         17
Standard cells, synthesized    37,818     36,295
Synthesized registers          12,262     12,016
=============================  =========  =========

Both widths meet the 16,000 cycles per CTU and the bound of 22 cycles.
``LANES`` stays 16, as decided at the trial placement.

What is not covered
===================

Only the RTL and the synthesized cell count were run at 8 lanes. No layout,
gate-level simulation, coverage or mutant run was made at that width. The
mutant that inverts bit 7 of the time-stamp increment in
``sgpm_latency_check`` survives the sign-off because only the odd latency of 17
at 8 lanes would show it, and the sign-off bench runs 16 lanes.
