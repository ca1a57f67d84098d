========================
SGPM Integration Notes
========================

.. sectnum::
   :suffix: .

Block
=====

The SGPM engine is one hard block per encoder core, with the top module
``sgpm`` and no partition below it. It is built in ASAP7 on a core of about
247 x 176 um, runs its streams on the core clock ``clk`` at 1.0 GHz and its
AHB-Lite register port on the fabric clock ``hclk`` at 500 MHz. The port
budgets outside the block, the floorplan and the power grid are given in the
SGPM Search Engine Specification, sections 5 and 6, and the port behaviour in
the SGPM Search Engine Interface.

Clocks and resets
=================

``clk`` enters at the centre of the south edge, where the core clock tree
starts. ``hclk`` enters at the west part of the south edge and its tree stays
in the south-west corner. The two clocks are asynchronous inside the block. If
the chip derives ``hclk`` from the core clock, the block still treats the two
as asynchronous, and the AHB ports are timed to ``hclk`` at the block boundary.

``rst_n`` is the reset of the encoder core. It is asynchronous and is
synchronised inside the block, and it must stay low for at least two ``clk``
cycles so that the synchroniser is certain to see it. The same reset must
restart the command, neighbour and original sources of the encoder core, and
each of them must start again at the first beat of a CU. The neighbour and
original beats carry no framing, so a source that continues in the middle of a
CU after the reset pairs every later CU with the wrong samples. The results of
the CUs dropped by the reset are never returned.

``hresetn`` follows the AHB-Lite rule. It may be asserted at any time and must
be released just after a rising edge of ``hclk``, within the 1.0 ns input budget.
A fabric reset clears ENABLE, and the engine takes no new CU until software
sets ENABLE again. A reset of one domain alone leaves the other domain running.

For full throughput at 16 lanes the original source must supply one beat per
cycle while a CU is being blended. Neighbour beats may be sent up to 131 beats
ahead of their commands (SGPM Search Engine Interface, section 9).

Pins and routing
================

The pins are grouped by interface so that each stream faces its partner in the
encoder core. The neighbour and original streams are on the north edge, the
commands on the west edge, the results, the AHB-Lite port, the clocks and the
resets on the south edge and the scan ports on the east edge. The exact
placement and the pin counts are given in the SGPM Search Engine
Specification, section 6.1.

The block routes its signals on M2 to M7, and M8 and M9 carry its power only.
Two bands running north to south at the west and east edges, each one sixth of
the die width (about 41 um), hold no shape of the block on M7. They leave one
third of the M7 tracks over the block to the encoder core's CTU buses. The
abstract view blocks M7 only between the two bands (42.34 um to 211.68 um of
the 254.02 um die width), so the core's router sees the bands as free.

Power
=====

The supply pins are on M9, on the mesh of M8 and M9 that covers the whole
block. The static drop inside the block, from its M9 pins to the cells and
macros, is held within 2% of the supply per rail (12.6 mV at 0.63 V). This is
the share of this level only. The drop of the chip grid up to the M9 pins adds
to it, so the chip budget must keep its own drop to the block within what is
left of the chip's limit. The drop is counted with 3 mW for each of the eight
64x256 macros and 2 mW for each of the two 128x64 regfiles (28 mW in all),
together with the power of the cells.

Scan
====

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``
on the east edge. Chains 0 to 14 are clocked by ``clk`` (812 or 813 flops
each) and chain 15 by ``hclk`` (73 flops). Every scan flop has only an inverted
output, so a chain of odd length inverts the shifted data. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``scan_en`` also drives the test enable of all clock gates, and ``test_mode``
takes the core reset straight from ``rst_n`` so that the tester controls it in
capture. In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Hand-off views
==============

``make views`` writes the views handed to the chip team into ``build/views``
from the final layout. They are given in the following table.

=======  ================================================================
View     Contents
=======  ================================================================
GDS      layout of the block, merged with the standard cell layouts
LEF      abstract with pins, obstructions and the M9 supply pins
Liberty  timing model of the block at the slow (SS) and fast (FF) corners
Netlist  scan-inserted gate-level netlist
SPEF     parasitics extracted from the routed block
SDC      constraints of the block by mode (``func`` and ``shift``)
=======  ================================================================

The SRAM macros of the kit are abstract models without layout, so the GDS
holds them as placeholders. They come with typical-only timing views, which the
flow derates by 10%. The block's SS and FF timing on paths through the macros,
and all figures that rest on the macros, are therefore estimates. The macro
power used for the drop is a stated figure, not a characterised one.
