==============================================
Scan links into the synchroniser first stages
==============================================

.. sectnum::
   :suffix: .

Run
===

The exceptions check of the release 1.0 sign-off notes that the false path
at the crossings is not proved for paths inside one clock. The constraints
of 1.0 bound every path into the seven synchroniser first stages by name of
the cell::

    set_max_delay 1000 -ignore_clock_latency -to [get_cells {*.meta*}]
    set_false_path -hold -to [get_cells {*.meta*}]

A cell as the end point takes all its data inputs. Each first stage is an
SDFHx1 scan flop whose scan input comes from the previous flop of its own
chain on the same clock, so the hold of those seven links was neither repaired
by the flow nor checked at sign-off, and their setup was held to the 1 ns
bound in place of the shift period.

The constraint patch of release 1.1 (``eco/constraints.patch``) narrows both
lines to the data pin of each first stage and to paths from the other clock.
``make eco-links`` then times the scan input, scan enable and data input of
every first stage on the 1.0 database (commit e75a5bb, the layout of release
1.0) with its extracted parasitics, in each mode at SS and at FF, one mode and
corner a session (``eco/link_timing.tcl``).

Cause
=====

Timed with the 1.0 constraints at FF, every scan input reads ``untimed`` for
hold, and its setup ends at the 1 ns bound (+951.5 ps for
``u_regs.g_status[0]`` in func instead of +1,921.4 ps at the ``hclk``
period). This was run once with ``LINK_SDC`` pointing at
``constraints/sgpm_func.sdc`` and ``constraints/sgpm_shift.sdc``::

    u_regs.g_status[0].u_sync_status.meta$_DFF_P_    SI setup    951.5 u_regs.ctrl_enable$_SDFFE_PP0P_/QN
    u_regs.g_status[0].u_sync_status.meta$_DFF_P_    SI hold   untimed -

Links under the narrowed exceptions
===================================

The slacks of the scan input of each first stage under the narrowed
exceptions are given in the following table, in ps. The scan enable is held
constant in both modes and has no check. The data input keeps its bound from
the other clock and has no hold check, as intended.

=====================================  =========  =========  =========  =========  ========  =========
First stage                            Hold FF    Hold FF    Hold SS    Hold SS    Setup SS  Setup SS
                                       func       shift      func       shift      func      shift
=====================================  =========  =========  =========  =========  ========  =========
``u_regs.g_status[0].u_sync_status``   16.1       16.1       42.8       42.8       1,877.6   9,877.6
``u_regs.g_status[1].u_sync_status``   21.0       21.0       51.5       51.5       1,865.2   9,865.2
``u_regs.g_status[2].u_sync_status``   16.2       16.2       42.4       42.4       1,878.3   9,878.3
``u_regs.g_status[3].u_sync_status``   15.3       15.3       40.9       40.9       1,879.9   9,879.9
``u_regs.u_sync_ack``                  18.5       18.5       46.4       46.4       1,870.3   9,870.3
``u_status_xfer.u_sync_enable``        16.7       16.7       43.3       43.3       877.7     9,877.7
``u_status_xfer.u_sync_req``           16.5       16.5       43.0       43.0       878.2     9,878.2
=====================================  =========  =========  =========  =========  ========  =========

No link would have failed. The thinnest is the scan input of
``u_regs.g_status[3]``, fed straight from ``u_regs.snap_req`` on the same
clock leaf, at +15.3 ps of hold at FF against the flow's own target of 10 ps.
Its path in the shift mode at FF reads::

     30.0   62.2 v u_regs.snap_req$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      0.1   62.3 v u_regs.g_status[3].u_sync_status.meta$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            62.3   data arrival time
      8.0   46.5   clock uncertainty
     -5.9   40.6   clock reconvergence pessimism
      6.3   47.0   library hold time
            47.0   data required time
     15.3   slack (MET)

The link carries no repair buffer, since the flow never saw it, and its
margin is the flop's own clock to output against its hold time.

ECO
===

The repair stage (``eco/hold_links.tcl``) reads the four reports and pads
only the links under the target. With none under it, the stage writes the 1.0
database unchanged, and the ECO is the constraint patch alone. The flow's own
fill, report, GDS and view steps then ran on it in ``build/eco/layout``. The
results against 1.0 are given in the following table.

=========================  ===========================================================
Item                       ECO against 1.0
=========================  ===========================================================
Cells added                0 (no link under 10 ps)
Final DEF, final netlist   equal byte for byte (``make eco-frozen``)
GDS                        equal in every cell and shape by KLayout's layout
                           comparison; the files differ only in their time stamps
LEF, SS and FF Liberty     equal byte for byte
``sgpm.sdc`` view          differs by the narrowed exceptions alone
Scan links after the ECO   the same slacks as above (``make eco``)
=========================  ===========================================================

The repair branch was tried once on a scratch build with the target raised
to 20 ps (``ECO_HOLD_TARGET=20``), which puts six links under it. It inserted
six BUFx2 cells, took out 36 fill cells beside them, legalised with every other
cell locked and routed the touched nets with no router violation. The six
links then held +30.1 to +31.5 ps at FF and the seventh +21.0 ps, and the
extracted setup and hold of the whole block were unchanged (+17.6 ps and
+22.7 ps at SS, +7.7 ps hold at FF, by the flow's own timing). That build is
not part of the release.

Sign-off figures
================

The sign-off of release 1.1 (commit 3edbb1f, run record "Sign-off of release
1.1") timed the same links with its own extraction. Its endpoint lists
(``timing/MODE/CORNER/sta.tsv``) give their hold from +15.0 ps
(``u_regs.g_status[3]``) to +20.6 ps at FF and from +40.2 to +50.8 ps at SS in
both modes, within 0.6 ps of the flow's figures above. Its exceptions check no
longer notes any false path inside one clock, and the exceptions cover 716
endpoints in 12 commands against 744 in 10 for 1.0.

Not checked
===========

The sign-off's frozen check could not compare the two layouts, because it
refuses a start equal to the final layout, so the byte comparison of
``make eco-frozen`` stands in for it (``signoff/pending``).
