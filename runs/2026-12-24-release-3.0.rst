=========================
Sign-off of release 3.0
=========================

.. sectnum::
   :suffix: .

Closure
=======

Release 3.0 is commit d05c5ba. Its layout is that of the first full pass on
the frozen RTL (run record "First full pass of release 3.0"), final DEF md5
902b487f: no change since then reached synthesis or the layout. The whole
sign-off of ``signoff/sgpm_deep.toml``, with the outline now among the goals
of its limits, ran on the working build with ``--record -j 6``:

SIGNOFF PASS (30 passed; lock included; frozen, antenna, levels and record
not applicable) in 1,283 s, with the seven goals passing, among them the
outline: die 30,203 um2, 205.632 x 146.880 um. The figures are given in the
following table beside those of the first full pass.

======================================  ===========  ==================  ==================
Figure                                  Limit        First full pass     Release 3.0
======================================  ===========  ==================  ==================
Setup slack at SS, func / shift         >= 0         +19.5 / +180.2 ps   the same
Hold slack at FF                        >= 0         +9.1 ps             the same
Cycles per CTU / LATENCY                16,000 / 22  13,658 / 17         the same
Die area, width, height                 goals        not judged          30,203 um2,
                                                                         205.632 x 146.880
Static drop VDD / VSS                   2%           1.35% / 0.95%       the same
Power on the workload at TT                          43.81 mW            43.85 mW
Cells' power (``cell_power_mw``)                     11.121 mW           11.142 mW
Macros' power                                        32.687 mW           32.707 mW
Line / branch coverage                  90% / 90%    99.3% / 96.5%       the same
Mutants, all / control                  85% / 70%    96.7% / 95%         the same draw and
                                                                         verdicts
DRC / router markers                    0 / 0        0 / 0               the same
======================================  ===========  ==================  ==================

Only the power moved. The 320 channel read registers (``u_pbuf``, two sets
of 160) draw 0.021 mW more, and the RAMs' Liberty part 0.020 mW more: with
the model's read behaviour the RAM output changes in every cycle after an
idle one, which the two-state workload run draws as values, and those nets
reach the registers' data pins behind their closed gates. No other instance
changed. It follows from the kit's read behaviour, which the model now has,
and touches no limit, so nothing is changed for it.

Margins are kept as in release 1.0: hold repair at 10 ps in the flow and a
static drop under 2%.

Excerpts
========

The lines below are from the reports of the record run
(``build/signoff/sgpm_deep/timing``, ``ir`` and ``report.json``) and the
flow's clock report of the same layout.

Setup at SS, func. The three worst endpoints start at one column output of
the SATD's Hadamard stage and end in the group sum:

::

  setup  0.019457  u_satd.group_q[70]$_DFF_P_/D  u_satd.g_column[1].u_hadamard.out_data[135]$_DFF_P_/QN
  setup  0.019677  u_satd.group_q[71]$_DFF_P_/D  u_satd.g_column[1].u_hadamard.out_data[135]$_DFF_P_/QN
  setup  0.035875  u_satd.group_q[69]$_DFF_P_/D  u_satd.g_column[1].u_hadamard.out_data[135]$_DFF_P_/QN

  0.2540 ^ u_satd.g_column[1].u_hadamard.out_data[135]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  0.3639 ^ .../QN (SDFHx2_ASAP7_75t_L)
  ...    10 FAx1 and 6 MAJx2 stages of the carry chain
  1.1553 ^ u_satd.group_q[70]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1.2115 ^ u_satd.group_q[70]$_DFF_P_/CLK, -0.0300 uncertainty, -0.0296 setup
  0.0195   slack (MET)

Next to try: the capture clock, behind ``u_group_gate``, arrives 42.5 ps
before the launch clock, behind ``u_col_out_gate`` (22.8 ps of it come back
as reconvergence pessimism). A delay on the capture leaf of ``group_q``
would move that skew to the next stage, if it has the slack, and a
carry-select split of the group adder or its MAJ and FA cells in SLVT would
shorten the chain itself.

Setup at SS, shift. The worst path runs from ``rst_n`` to the ready ports
through the core reset, timed to the shift budgets:

::

  setup  1  0.180202  nbr_ready  rst_n
  setup  1  0.205924  res_valid  rst_n

Next to try: nothing is needed at a 10 ns shift period. Registering the
ready outputs would take ``rst_n`` off these paths.

Hold at FF. The worst endpoints are the command skid buffer's inputs, whose
input delay follows the nearest register of the tree (``level2_q`` at
130.9 ps) while the skid register's clock comes 27 ps later:

::

  0.1309 v input external delay
  0.1377 v cmd_data[32] (in)
  0.1548 v input2537/Y (BUFx2_ASAP7_75t_R)
  0.1792 v _60563_/Y (AO332x1_ASAP7_75t_R)
  0.1801 v u_cmd.skid_head[32]$_DFFE_PP_/D
  0.1579 ^ u_cmd.skid_head[32]$_DFFE_PP_/CLK, +0.0080 uncertainty, +0.0050 hold
  0.0091   slack (MET)          (cmd_data[30]: 0.0093, cmd_data[34]: 0.0100)

Next to try: a hold margin of its own for the ``cmd_*`` inputs in the ECO's
repair, or the input buffer of those ports one size slower, which gives
3 ps at no setup cost (the ``cmd_*`` budget leaves 450 ps).

Macro-write hold at FF. The worst write input of a RAM:

::

  hold  0.014075  u_pbuf.g_set[1].u_ram.u_macro/wd_in[156]  u_pbuf.g_set[1].write_data[156]$_DFF_P_/QN
  hold  0.014493  u_nbr_store.u_rf_low.u_macro/wdata_in[1]   u_nbr_store.in_data[1]$_DFFE_PP_/QN

Next to try: the RAM clock pins arrive 49.7 ps before the registers, which
is what this margin rests on. A later RAM tap would cost read setup; a
delay cell on the write data of set 1 would add margin without it.

Static drop. The worst VDD node is a tap row end beside the macro clock
buffer at the north edge, east of the regfiles; the worst VSS node is the
ground pin of ``u_rf_high``:

::

  VDD  macro_clkbuf_13347 (90.50, 142.83) um  0.690560 V  drop 9.44 mV (1.35%)
  VSS  u_nbr_store.u_rf_high.u_macro (61.20, 127.68) um  0.006636 V  drop 6.64 mV (0.95%)

Next to try: a second M7 and M8 stack at the north edge between the
regfiles, where the straps stop short of the top rows.

Clock. From the flow's clock reports of the final layout and the sign-off:

::

  clock  group    registers mean_late min_late max_late  skew   (SS)
  clk    all          12238     258.4    242.0    271.8  16.4
  clk    gated        11689     258.4    245.3    271.8  13.4
  clk    port           459     259.1    245.0    267.3  13.4
  hclk   all             77      74.2     73.3     75.9   1.7
  clk    all (FF)     12238     153.9    143.2    162.1  10.7
  sign-off: clock_latency 0.238 ns, clock_skew 0.029 ns, port_skew 0.014 ns, clock_slew 31.7 ps

Every register lies within 16.4 ps of its clock's mean at SS (bound 30 ps),
and the RAM clock pins arrive 49.7 ps early. Next to try: the gated
branches arrive up to 13 ps late against the ungated ones. Their leaf
buffers one size up would narrow the spread, and the clock wires on M5 with
fewer levels would cut the 258 ps insertion that the port budgets carry.

One build
=========

The final stage writes its DEF and netlist beside the database. The make
rule held them as targets without a recipe, so make did not read their new
dates within the call that rebuilt the database, and the GDS, picture and
views behind them stayed those of the previous database until a second call.
They are now products of the final stage's recipe (a grouped target), and
``make deep-layout`` asks for its goals once.

To show it, a copy of the working build was taken with its dates, and one
input of the ECO stage was changed there (the hold margin of the ECO's hold
repair raised by 3 ps in ``build/deep/src/flow/eco.tcl``). One ``make deep``
then ran the ECO, the shift-mode ECO and the final stage, and in the same
call the GDS, the final reports, the picture and the views:

===============================  ======================  ======================
File                             Before                  After one make call
===============================  ======================  ======================
``6_final.def`` (md5)            902b487f                4791280d
Placed cells, final report       47,036                  48,447
Hold at FF, final report         +10.2 ps                +13.3 ps
``6_final.gds`` (md5)            5d328e29                bf5f12f2, written 10 s
                                                         after the DEF
GDS instances in ``sgpm``        1,029,919               1,033,307
``final.png``, ``sgpm.lef``,     from the old database   written after the DEF
both Liberty views
===============================  ======================  ======================

A first attempt raised the margin by 0.003 in the ECO script, which is in ps
on this kit, so the ECO gave the same DEF. The stage still ran, and the GDS
was rewritten from the unchanged DEF. The copy was then dropped.

RAM read behaviour
==================

The project's model of the 256x256 now reads as the kit's does (``rd_out``
is X after a cycle with ``ce_in`` low, a write cycle reads the old word, and
an unknown control makes every word unknown) and keeps only its replacing
write. On it:

* ``signoff run signoff/sgpm_deep.toml --only design,bench -j 4``: design 14
  of 14, bench 15 of 15 items, the 11 runs pass, 13,658 cycles per CTU,
  LATENCY 17,
* ``make deep-xcheck deep-reset-values``: the four-state reset passes on the
  RTL and on the final netlist, CONFIG reads 0x00000608,
* ``make deep-bench-negative``: the new copy with the channel's read
  register clocked in every cycle fails the workload on its results (``CU 2
  result e10a001870Xxxxxx, expected e10c0067b280061c``); with the first
  model in place of the new one, the same script passed that copy (``MISS
  1 of 1 workload runs pass``), so the first model hid the fault,
* ``make deep-macro-read``: the kit's model and the project's give the same
  ``rd_out`` in four states in 4 of 4 seeds of 20,000 cycles, and a model
  that holds ``rd_out`` in idle cycles fails 4 of 4.

Release 2.1 on the same read behaviour
--------------------------------------

As a one-off run, changing no committed file, release 2.1's bench ran on
release 2.1's design with a 64x256 model of the same read behaviour, once
through a copy of ``signoff/sgpm_lowpower.toml`` outside the repository
whose ``[[macro]]`` entry named that model (``--only design,bench``), and
once in the four-state simulator as ``deep/bench_negative.sh`` runs the
bench. An unchanged copy of the configuration ran beside it as a control.

==========================  ==============================  ==============================
Run                         Control (the project's model)   Kit's read behaviour
==========================  ==============================  ==============================
Sign-off bench, two-state   11 of 11 runs, 8,642 cycles     11 of 11 runs, 8,642 cycles
                            per CTU, LATENCY 16             per CTU, LATENCY 16
The same, X as random       11 of 11                        11 of 11
values
Four-state simulator        11 of 11                        11 of 11
==========================  ==============================  ==============================

Release 2.1 does not depend on the read behaviour: ``sgpm_pbuf_group``
captures the RAMs' words only on the clock of ``u_group_gate``, whose enable
is the registered read enable, and its assertion ``a_port_conflict`` keeps
a RAM from being read and written in one cycle. In the four-state workload
run, the first RAM's ``rd_out`` was X in 14,479 of 17,715 cycles and no X
reached the operands in any of the 6,224 cycles in which they were valid.
No miss is listed for releases 1.0 to 2.1. In scan shift every gate opens
and the registers take X, which no functional run covers.

Surviving mutants and gates
===========================

The eight mutants of the frozen RTL's whole sign-off that were not caught
are reviewed one by one in the verification plan (section "Survivors of the
frozen RTL"): mutant 104 is killed by ``make deep-latency-unit-max``, and
the other seven are equivalent. The release's record run
drew the same 56 mutants with the same verdicts, so the review covers it.

Release 2.1's open-cycle check runs on 3.0's workload (``make
deep-gate-activity``, 27,841 cycles): all 104 register clock gates pass
against the table written from their enables. The buffer's B-address gate
opens on every A read (12,432 cycles), 3,172 more than its registers need.

The cells' power by class (``make deep-power-split`` on the record run,
``cell_power_mw`` split by the sign-off's own classes, each within 0.0005 mW
of its report) is given in the following table beside release 2.1 at
1.0 ns. It is a figure with no target.

=============================  ==================  ======================
Class                          Release 2.1         Release 3.0
=============================  ==================  ======================
Clock network                  3.184 mW            2.711 mW (942 cells)
Sequential                     7.081 mW            5.443 mW (12,315)
Combinational                  4.495 mW            2.987 mW (34,200)
``cell_power_mw``              14.760 mW           11.142 mW
=============================  ==================  ======================

The workload takes 27,841 cycles at 8 lanes against 17,715 at 16, so the
cells' energy for the workload rises from 261 to 310 nJ while their power
falls by a quarter.

Release from clean
==================

Every configuration was signed off from clean checkouts, each with
``build/`` a link to an empty cache folder and the default ``THREADS`` (4),
with the steps of ``make signoff`` run as their own targets in parallel
lanes and at most two sign-off runs at a time:

1. Checkouts of 9fb6d65 ran the steps of releases 1.0 to 2.1. Commit 9fb6d65
   differs from d05c5ba only in files of release 3.0 (``deep/``, its
   configuration's comment, documents and ``tools/README.rst``), so these
   configurations read the same files. A lane builds the layouts that its
   configurations compare against first: release 1.4's frozen check reads
   1.0's final DEF, and 2.0's floorplan check reads 1.5's. Two first
   attempts stopped for that (``no file build/layout/6_final.def`` at 1.4,
   ``no file build/r15/layout/6_final.def`` at 2.0) and were run again after
   ``make gds`` and ``make r14 r15`` in their checkouts.
2. A checkout of d05c5ba ran ``make compact-layout r15-src``, ``make deep
   deep-checks`` and ``make deep-signoff``, then ``signoff run
   signoff/sgpm_deep.toml --release -j 6``.

The lock check reads ``../shared/lock`` beside the checkout. The checkouts
that started in the cache folder had none there (lock not applicable); those
moved beside the project before their runs compared it and passed. ``signoff
lock`` passes in the working tree. The verdicts are given in the following
table, with each run's time on a machine with another run beside it.

============================  ======================================  ==========
Configuration                 Verdict                                 Time
============================  ======================================  ==========
``sgpm``                      SIGNOFF PASS (30, lock not applicable)  1,571 s
``sgpm_eco``                  SIGNOFF OPEN as released, on its        1,453 s
                              frozen and goals rows
``sgpm_1100``                 SIGNOFF PASS (31, lock not applicable)  1,388 s
``sgpm_r13``                  SIGNOFF PASS (31, lock not applicable)  1,681 s
``sgpm_r14``                  SIGNOFF PASS (32)                       1,167 s
``sgpm_r14_1000``             SIGNOFF PASS (32)                       1,339 s
``sgpm_r15``                  SIGNOFF PASS (32)                       1,918 s
``sgpm_r15_1000``             SIGNOFF PASS (32)                       1,423 s
``sgpm_compact_1100``         SIGNOFF PASS (32)                       1,119 s
``sgpm_compact``              SIGNOFF PASS (32)                       1,320 s
``sgpm_lowpower_1100``        SIGNOFF PASS (31, lock not applicable)  1,383 s
``sgpm_lowpower``             SIGNOFF PASS (31, lock not applicable)  1,613 s
``sgpm_deep``                 SIGNOFF PASS (31)                       1,134 s
``sgpm_deep``, ``--release``  SIGNOFF PASS (31, release true)         1,297 s
============================  ======================================  ==========

Release 1.1's frozen check still stops with ``frozen.start is the final
layout itself``, so its three rows in ``signoff/pending`` stay as they are.
The final DEFs rebuilt byte for byte (md5): 1.0 100d551e, grade 6dbb22a7,
1.3 e6ab75e7, 1.4 615b987c, 1.5 ef7a7f67, 2.0 188e031e, 2.1 f77b4c90, and
3.0 902b487f, equal to the working build's. The release run's figures equal
those of the record run of the working build (setup 0.019457 ns, hold
0.009141 ns, power 43.849 mW, 13,658 cycles per CTU, die 30,203 um2).

Continuous integration
======================

``.ci/run`` in a clean clone of 00bd0c0, with ``HOME`` unset, passed in
1,187 s (19 min 47 s), with nothing beside it but the last 40 s of the 1.5
sign-off at 1.0 GHz. An earlier clone of the same commit passed in 1,331 s
with two sign-off runs beside it. 00bd0c0 holds every file of CI's targets
as they are at the head, whose later commits change only documents and
records.
