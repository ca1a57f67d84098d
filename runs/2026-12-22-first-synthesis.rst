===========================
First synthesis of the SGPM
===========================

.. sectnum::
   :suffix: .

Design
======

The sources of this run are those of commit bc938e4, which added this record.

The first synthesis took the complete RTL of the block (top ``sgpm``, 27
files) at the slow corner (SS), with the functional constraints, the LVT, RVT
and SLVT cells of the kit and the two memory macros as black boxes with
Liberty timing. It was run twice, at ``LANES`` = 16 and 8, on the same RTL.
The commands were as follows::

    make synth
    make synth LANES=8 SYNTH_DIR=build/synth_dev/l8

Each run takes about ten seconds. The script and its settings are described
in ``tools/README.rst``.

Results
=======

The cell counts and areas of both runs are given in the following table. The
cell count includes the ten macros. The standard-cell area excludes the
12,690 um2 of Liberty macro area. The expected placed count is the
synthesized count times 1.2, the growth assumed until a trial placement
measures it.

===================================  ==============  ==============
Figure                               LANES = 16      LANES = 8
===================================  ==============  ==============
Cells                                37,828          36,305
Registers (DFFHQN)                   12,262          12,016
Clock gates (ICGx1)                  76              85
Total area (um2)                     18,961.8        18,712.3
Standard-cell area (um2)             6,272.2         6,022.6
SLVT share of standard cells         1.2%            1.6%
Estimated setup slack at 1000 ps     +3 ps           +3 ps
Expected placed cells                45,394          43,566
===================================  ==============  ==============

The threshold voltage count of the 16-lane netlist (``vt.rpt``) reads as
follows, and the synthesis log is excerpted in ``tools/log``::

    L      16688   44.1%
    R      20686   54.7%
    SL       444    1.2%
    all    37818

LANES decision
==============

The rule chooses the lane count whose expected placed count lies nearer to
50,000 cells. At 16 lanes the distance is 4,606 cells and at 8 lanes it is
6,434, so ``LANES`` stays at 16. Both counts are under the plan's 50,000, and
the difference between them (1,523 cells) comes almost entirely from the
blend lanes and the row transforms of the SATD engine.

Timing of the netlist
=====================

The synthesized netlist was timed in func mode at SS with the sign-off
constraints, ideal clocks and no wire load (``make sta``). No endpoint fails.
The endpoints with less than 100 ps of slack are grouped by unit in the
following table.

==================  ===================  ==================
Unit                Endpoints < 100 ps   Worst slack (ps)
==================  ===================  ==================
``u_nbr_store``     3                    62.5
``u_satd``          25                   72.5
``u_blend``         6                    88.3
``u_pred``          4                    91.9
==================  ===================  ==================

The three nearest endpoints read as follows in ``critical.rpt``::

    u_nbr_store.write_ptr[6]/QN  u_nbr_store.held[7]/D                    62.45
    u_satd.g_column[0].u_hadamard.out_data[33]/QN  u_satd.group_q[17]/D  72.50
    u_satd.g_column[1].u_hadamard.out_data[84]/QN  u_satd.group_q[71]/D  75.18

The synthesis estimate, which adds wires and port buffers, leaves 3 ps on the
SATD path from the transpose drain to the column Hadamard stage, 5 ps on
``nbr_ready`` and 22 ps from ``res_ready`` into the result data register.
These paths are the first candidates for another stage if placement loses
time.

The first run on the full RTL failed 26 endpoints, all from input ports.
``nbr_valid`` fed the write pointer adder of the neighbour store, and
``res_ready`` passed eight gate levels into the enable of the 64 result data
flops. Synthesis had counted the port budgets from the clock source and so
given inputs the depth of its estimated clock tree, while the constraints
count them from the mean arrival at the registers. The script now sets a zero
clock latency, which makes both agree. The neighbour store was also changed
in the meantime. The effect is shown in the following table.

=======================================  ==========  ==========
Worst path                               Before      After
=======================================  ==========  ==========
``nbr_valid`` to ``u_nbr_store``         -91.6 ps    +162.1 ps
``res_ready`` to ``u_select.res_data``   -13.5 ps    +118.3 ps
Failing endpoints                        26          0
=======================================  ==========  ==========

Equivalence and constraints
===========================

Both netlists were proved equal to the RTL (``make equiv``, with
``LANES=8``, ``EQUIV_NETLIST`` and ``EQUIV_HINTS`` for the second), each in
under a minute. The first attempt on the 16-lane netlist ended without a
verdict after seven minutes, because the proof had no common start state; with
both resets held at the start it passes.

The early sign-off run on the 16-lane netlist passes the lock, exceptions and
constrained checks. Its sdc check fails in shift mode only, because the
configuration gives no port budgets for that mode. With shift-mode entries for
the interfaces (the func budgets) and a 500 ps entry for the scan ports, all
four checks pass.

Open points
===========

The timing above has no wires, no clock tree and no hold repair. Hold fails by
15 ps at the input registers of the original samples, as expected before
repair. Shift mode meets setup with 228 ps to spare. The 8-lane netlist meets
setup with 76 ps to spare under the same conditions. Crossings, the register
check against the RTL and timing with parasitics need a layout and were not
run.
