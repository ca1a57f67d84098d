=====================
Margins by path class
=====================

.. sectnum::
   :suffix: .

Run
===

The whole sign-off of the closed layout left +3.5 ps of hold at FF and a VDD
drop of 1.50% against 2%. Both runs compared here are whole sign-off runs of
the working tree (``make signoff``). The first is the layout of commit 4b3921b
rebuilt at commit 10fb9de, the second the layout of commit b0c6427, which
raises the hold repair target. ``make margins`` sorts the endpoint slacks that
the sign-off command wrote for each mode into path classes and times the worst
paths from and to the macros with the extracted parasitics of each corner.

The classes are port input, port output, port to port, macro read (from a
macro's output pin), macro write (into a macro's input pin), crossing (launch
and capture on different clocks), register to register and scan (into a scan
input or a scan port). Each endpoint is counted once, in the class of its
worst path.

Hold at FF
==========

Before the change, the worst hold endpoints were the skid registers behind the
``cmd_data`` inputs and scan inputs between neighbouring flops. The classes
were as follows at FF in the func mode::

    hold func FF: 26154 endpoints
      class                    ends  worst ps   < 10 ps
      port input                456       3.5        93
      port output               100      50.3         0
      macro write              1456       8.8         7
      crossing                   75      66.8         0
      register to register    11796       5.7       410
      scan                    12271       4.5       959

The repair after the clock tree, at global routing and in the ECO aimed at
5 ps, and its own timing of the routed design read the worst ends about
1.5 ps better than the sign-off, which reads each corner alone with its own
extraction. The target was raised to 10 ps at all three stages, with no change
to the constraints. The same table after the change, with the first lines of
the worst 20::

    hold func FF: 26154 endpoints
      class                    ends  worst ps   < 10 ps
      port input                457       9.0         5
      port output               100      50.3         0
      macro write              1456      10.3         0
      crossing                   75      67.2         0
      register to register    11795       9.2        35
      scan                    12271       9.4        28
      worst 20:
          9.0  port input           cmd_data[20] -> u_cmd.skid_head[20]$_DFFE_PP_/D
          9.2  register to register u_ref.g_ring[12].body[5]$_DFF_P_/QN -> u_ref.win_main_top[325]$_DFF_P_/D
          9.3  register to register u_ref.g_ring[3].edge_lane[7]$_DFF_P_/QN -> u_ref.win_left[397]$_DFF_P_/D
          9.4  port input           cmd_data[63] -> u_cmd.skid_tail[63]$_DFFE_PP_/D
          9.4  scan                 u_satd.u_transpose.g_buffer[0].g_group[0].rows[44]$_DFF_P_/QN -> u_satd.g_row[0].u_hadamard.out_data[84]$_DFF_P_/SI

The 20 worst hold endpoints are 4 port inputs (``cmd_data`` and ``org_data``
into their first registers), 9 register to register paths in the reference
window of ``sgpm_ref`` and 7 scan links. The shift mode holds the same ends,
because the scan inputs are timed in both modes. None of the 20 starts or ends
at a macro.

Setup at SS
===========

The setup classes at SS after the change are given below. The 20 worst
endpoints are all register to register paths in func mode: the descriptor
read of ``sgpm_cmd`` and the step counter of ``sgpm_ref`` into the reference
ring (+33.4 to +39.1 ps), the projection accumulators and slopes of
``sgpm_pred`` and the pair sums of ``sgpm_satd``::

    setup func SS: 26215 endpoints
      class                    ends  worst ps   < 10 ps
      port input                523      73.8         0
      port output               100     150.1         0
      macro write              1456     227.2         0
      crossing                  127     181.0         0
      register to register    11731      33.4         0
      scan                    12278     179.9         0

In shift mode, where both clocks run at 100 MHz, the 20 worst setup ends are
the paths from ``rst_n``, which ``test_mode`` routes straight to the reset
logic: 4 port to port paths to the readies and ``res_valid`` (+81.7 ps and
more) and 16 port inputs into registers (+290.8 ps and more).

Paths at the macros
===================

No endpoint's worst path starts at a macro, so the class table does not show
the read paths. ``make margins`` times them separately. Their figures rest on
the typical-only views of the macros, derated by 10% at both corners, and are
therefore estimates. They are given in the following table.

======================  ==============  ==============  ==============  ==============
Class                   Setup SS        Setup SS        Hold FF         Hold FF
                        before          after           before          after
======================  ==============  ==============  ==============  ==============
Macro read (880 ends)   +391.0 ps       +375.4 ps       +155.8 ps       +155.6 ps
Macro write (1,456)     +225.7 ps       +220.9 ps       +8.7 ps         +11.1 ps
======================  ==============  ==============  ==============  ==============

The worst macro writes at FF are the write data of the low neighbour regfile
(``u_nbr_store.u_rf_low``), whose hold of 50 ps is met by the macro clock taps
three levels above the leaves. These figures come from the layout flow's own
extraction. The sign-off reads the same class at +10.3 ps.

Whole run
=========

The two sign-off runs are compared in the following table. Both ended in
SIGNOFF PASS, and the second also passed the committed views and the four
faults of the project's checks.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Hold slack, FF                     +3.5 ps         +9.0 ps
Hold slack, SS                     +19.2 ps        +22.7 ps
Setup slack, func, SS              +31.6 ps        +33.4 ps
Endpoints under 10 ps of hold, FF  1,469           68
Placed cells                       48,143          49,666
Cell area                          8,053 um2       8,176 um2
Power, workload at TT              77.4 mW         77.4 mW
Static drop, VDD / VSS             1.50% / 1.26%   1.50% / 1.26%
SLVT share                         3.0%            2.9%
=================================  ==============  ==============

The repair after the clock tree placed about 6,760 hold buffers and the ECO
200. The placed cells stay under the planned 50,000.

Static drop
===========

The worst VDD drop, 10.5 mV (1.50% of 0.70 V at TT), lies at (68.47,
177.39) um in the top row, at the west end of a 12.9 um stretch of M1 and M2
rail (x = 67.88 to 80.78 um) between the west regfile and the core logic. The
regfile's own dense M5 straps end at x = 66.54 um, so this stretch is fed only
by the M2 to M5 via stacks of the core grid at x = 72.85 and 78.25 um, about
4.5 um east of the worst point. Above them the M5 straps reach the M6 straps at
y = 170.46 and 175.86 um, M6 reaches M7 at x = 69.05 um, M7 reaches the M8
strap at y = 178.36 um and M8 the M9 pin strap at x = 71.36 to 72.96 um. The
worst VSS drop, 8.79 mV (1.26%), lies at the VSS pin of the RAM
``u_pbuf.g_set[1].u_group.g_macro[3]`` under the east M7 band, which the M6
straps feed sideways across the band.

The drop is accepted. It leaves 25% of the limit, it counts the stated macro
power of 28 mW together with the cells, and it is the share of this level
only. A further M5 strap with its via stack at the west end of the rail
stretch would lower the worst point. It was not tried, because the figure
meets the limit with a quarter to spare and a grid change reruns every layout
stage. The SGPM Integration Notes give the chip grid its part of the budget.

What was not run
================

Only hold and setup were sorted into classes. Slew and capacitance margins
were not. The class of an endpoint follows its worst path only, so a class
can hide paths behind a worse one of another class, which the separate macro
report covers for the macros alone.
