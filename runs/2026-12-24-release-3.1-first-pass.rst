==============================================
Release 3.1 trials and first full pass
==============================================

.. sectnum::
   :suffix: .

Trials
======

Each lever was laid out alone in a folder of its own with ``make
area-trial THREADS=4`` (``AREA_LEVERS`` names the flow's levers,
``AREA_TRIAL_NETLIST`` the netlist), on release 3.0's synthesized netlist
unless the lever is a synthesis setting (``make area-trial-synth``). The
first row is 3.0's flow with no lever, whose global route equals 3.0's
working build byte for byte (5_1_grt.def md5 8f76a1b3). The cell area counts
as ``cell_area_um2`` does (``area/trial_table.py``, taps and fill apart),
after the repair of the stage named. WNS is setup at SS and hold the worst
at FF, both by the flow's estimate of that stage.

=================================  =========  ==========  ======  ========  =====  =====  ========  =======  =====
Trial                              Floorplan  Die (um)    Cells   Area      WNS    Hold   Overflow  Buffers  Hold
                                   (um2)                          (um2)     (ps)   (ps)   (%)                bufs
=================================  =========  ==========  ======  ========  =====  =====  ========  =======  =====
3.0's flow, global route           6,893.9    205.6x146.9 47,342  7,886.79  14.1   12.0   0.0       9,479    8,033
Lever 2, global route              6,893.9    205.6x146.9 41,446  7,420.84  19.8   12.0   0.0       3,445    2,003
Lever 3, effort high, global route 6,865.1    205.6x146.9 47,171  7,844.93  16.5   12.0   0.0       9,775    8,317
Lever 3, effort max, global route  6,843.8    202.6x144.7 47,214  7,851.34  10.6   12.0   0.1       9,901    8,361
3.0's flow, ECO                    6,893.9    205.6x146.9 47,454  7,895.30  15.6   12.0   0.0       9,591    8,145
Lever 5, router's recovery, ECO    6,893.9    205.6x146.9 47,454  7,895.30  15.6   12.0   0.0       9,591    8,145
Lever 5, guard 5 ps, ECO           6,893.9    205.6x146.9 47,454  7,850.98  5.2    12.0   0.0       9,591    8,145
Lever 5, ECO                       6,893.9    205.6x146.9 47,454  7,855.73  15.2   12.0   0.0       9,591    8,145
=================================  =========  ==========  ======  ========  =====  =====  ========  =======  =====

The expected savings entered the specification in commit 8949450, before
any lever but the first trial of lever 2 was laid out, and with the plan's
figures unchanged, lever 2's included.

Lever 2 (``scan_order``) reorders each chain after the clock tree, by leaf
and tree order. The links across leaves fell from 7,827 to 1,095 and the
hold buffers at global route from 8,033 to 2,003, a saving of 466.0 um2,
above the 200 to 350 um2 expected. Setup at global route gained 5.7 ps, as
the SI wires and hold buffers left the rows. Of the 12,299 links, 284 still
carry a hold buffer in the final layout of release 3.1, by a trace of the
final netlist from each SI pin back through buffers, made for this record
and not kept as a check.

Lever 3 was tried three ways on 3.0's RTL. The goal ``area`` gave the same
netlist as 3.0's, since the tool rated its area build 0.1% worse and kept the
balanced one. The effort ``high`` took 28.8 um2 at synthesis and 41.9 um2 at
global route. The effort ``max`` took 50.1 um2 at synthesis, and the cells at
the floorplan fell to 6,843.8 um2, below the threshold of 6,856 um2, so the
trial ran on the smaller die. There repair gave part back (35.5 um2 at global
route) and WNS fell to 10.6 ps with 0.1% overflow. The release takes ``max``
for its floorplan step. The five endpoints within 40 ps at SS in 3.0's
sign-off lie in ``u_satd.group_q``, and the synthesis maps every cone to the
1.0 ns clock at every effort.

Lever 5 was first the router's power recovery (``repair_timing
-recover_power 100``, with and without the tool's slack-spending option on
3.0's routed design, ``tools/README.rst``), which changed no cell. The
flow's own sizing (``area/flow/eco_sizing.tcl``) takes each buffer and
inverter to the smallest size of its threshold voltage and keeps it only
with every path through it above the guard at SS and the hold margin at FF.
At a 5 ps guard it saved 44.3 um2, but in the first full pass the final
extraction read -2.8 ps on the ``res_ready`` path into ``u_select``, whose
budget counts from a register clock that moved by 19.5 ps between the ECO
and the final extraction (763.7 against 783.2 ps). The sizing now keeps a 15
ps guard and leaves the cells of port paths alone. Alone against 3.0 it then
saves 39.6 um2 with setup at +15.2 ps.

Lever 4 changes no register (specification, section "Register changes").
Its five restructures give 505.6 um2 together at synthesis, but each removes
or merges a clock gate, and the equal bits that synthesis could join are
arithmetic bits.

First full pass
===============

The RTL is frozen at 028d35b (REVISION 7 only). ``make area THREADS=4``
built the first full pass of levers 2, 3 and 5 from synthesis through the
GDS, views and check netlist (final DEF md5 3e9d6bca), and ``make
area-checks`` passed on it. The floorplan and island checks give the
outline of the specification, section "Outline": die 202.608 x 144.72 um,
cells 6,837.4 um2 at the floorplan, 46.64% starting utilization, islands on
an 8 x 6 grid of 24.79 x 23.40 um, no cell farther than 23.40 um from one.

The whole sign-off, ``signoff run signoff/sgpm_area.toml --record -j 6`` on
the committed state, gave SIGNOFF OPEN in 1,264 s: 29 checks passed, frozen,
antenna, levels and record not applicable, and the goals open on one item,
``cell_power_mw``, which stands on ``signoff/pending``. The locked limits
bound that figure without its formula, and the configuration's own goal,
which computes it, runs after the included goals. A trial with the formula
placed ahead of the bound in an included file passed it, and a trial with
the formula file listed first in the include did not. The figures are given
in the following table beside 3.0's record run.

======================================  ===========  ===================  ===================
Figure                                  Limit        Release 3.0          Release 3.1
======================================  ===========  ===================  ===================
Setup slack at SS, func / shift         >= 0         +19.5 / +180.2 ps    +16.4 / +157.0 ps
Hold slack at FF, flops                 >= 0         +9.1 ps              +10.8 ps
Hold slack at FF, RAM write data        >= 0         +14.1 ps             +15.9 ps
Hold slack at FF, regfile write data    >= 0         +14.5 ps             +8.2 ps
Static drop VDD / VSS                   2%           1.35% / 0.95%        1.27% / 1.01%
cell_area_um2                           <= 7,370     7,895.55             7,364.23
cell_power_mw (clock + seq + comb)      <= 11.15     11.142               10.807
Power on the workload at TT                          43.849 mW            43.511 mW
Die                                                  205.632 x 146.880    202.608 x 144.720
Placed cells / synthesized cells        96,000       47,457 / 35,999      41,244 / 35,384
Hold buffers                                         8,148                2,544
Router markers / DRC markers            0 / 0        0 / 0                0 / 0
Line / branch coverage                  90% / 90%    99.3% / 96.5%        99.3% / 96.5%
Mutants caught, all / control           85% / 70%    96.7% / 95%          96.7% / 95%
Cycles per CTU / LATENCY                16,000 / 22  13,658 / 17          13,658 / 17
======================================  ===========  ===================  ===================

The buffers outside the clock tree by the names of the steps that put them
in are as follows, from the final netlists.

=======================  ===========  ===========
Cause                    Release 3.0  Release 3.1
=======================  ===========  ===========
hold repair              8,148        2,544
scan links with a hold   6,510        284
buffer
rebuffering              411          448
input / output ports     343 / 116    343 / 116
scan-enable tree         541          541
slew repair              21           10
=======================  ===========  ===========

About 2,260 of the 2,544 hold buffers sit on functional paths and behind
the input ports, which the scan order does not reach. The SLVT share is 6.0% (limit 25%, ``make
area-checks``). Every ``clk`` register lies within 20.2 ps of its clock's
mean at SS and 12.1 ps at FF (bound 30 ps), and the sign-off's clock skew
figure is 33.9 ps.

Report excerpts
---------------

The worst endpoints of the sign-off are as follows.

==================  ========  ===============================================  ===========================================
Check               Slack     Endpoint                                         Start
==================  ========  ===============================================  ===========================================
Setup, func SS      +16.4 ps  ``u_blend.bl_pred[58]/D``                        ``u_blend.g_row_lanes.odd_valid/QN``
Setup, func SS      +20.1 ps  ``u_blend.bl_pred[78]/D``                        ``u_blend.g_row_lanes.odd_valid/QN``
Setup, func SS      +25.7 ps  ``u_satd.group_q[34]/D``                         ``u_satd.g_column[0].u_hadamard.out_data[101]``
Setup, shift SS     +157.0 ps ``cmd_ready``                                    ``rst_n``
Hold, FF            +8.2 ps   ``u_nbr_store.u_rf_low.u_macro/wdata_in[11]``    ``u_nbr_store.in_data[11]/QN``
Hold, FF, flops     +10.8 ps  ``u_cmd.skid_tail[8]/D``                         ``cmd_data[8]``
==================  ========  ===============================================  ===========================================

The worst drop is 8.88 mV on VDD and 7.09 mV on VSS. The survivors of the
mutants are 3.0's, 25 and 104, with 108 and 112 set aside by rule.

Continuous integration
======================

``.ci/run`` in a clean clone of ce460ae (code equal to the head) with
``HOME`` unset passed in 1,174 s (19 min 34 s), alone on the machine, against
1,187 s for 3.0's. The port comparison took 5 s in it, and 3.1's flow
through placement with its early check took the place of 3.0's.

Misses and open items
=====================

No goal is missed. ``cell_area_um2`` meets its goal by 5.8 um2 only, so part
two has little room on it. The regfile write-data hold is +8.2 ps, 6.3 ps
less than in 3.0, under the 10 ps that the flow keeps by its own extraction;
the flow reads +12 ps there. The sizing of lever 5 leaves setup at +16.4 ps
where 3.0 had +19.5. The outline has not joined the limits, so no release
run was made. The layout was built at four threads only. In the clean
clone of the CI run, ``make area THREADS=4`` after CI rebuilt the final DEF
byte for byte (md5 3e9d6bca, 1 min 43 s). After the synthesis script took
its goal and effort options, releases 3.0, 2.1 and 2.0 synthesized again to
the same netlists (md5 8edb9e69, 06e3d832, 0722edf4), and ``make deep`` left
3.0's final DEF (902b487f) and views as committed. Releases 1.0 to 1.5 were
not rebuilt this time.
