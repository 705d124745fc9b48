Integration notes
=================

``svh_top`` is delivered as one hard macro. This page gives what the chip's floorplan, power grid, clock tree and
timing need from it. Port behaviour and register formats are in the interface description.

Views
-----

``make views`` writes the hand-off views into ``build/svh_top/views`` from the final database, one session for each
corner, so that each timing model carries its own corner's clock-to-output times.

======================  ==========================================================================================
file                    content
======================  ==========================================================================================
``svh_top.lef``         abstract: outline, pins and obstructions
``svh_top_SS.lib``      timing model at SS (0.63 V, 100 C)
``svh_top_TT.lib``      timing model at TT
``svh_top_FF.lib``      timing model at FF
``svh_top.spef``        parasitics of the routed block at SS
``svh_top.sdc``         the block's functional constraints as the router read them
``final.v``             the routed netlist (``build/svh_top``), with the scan chains stitched
``final.gds``           the layout (``make gds``); the 18 SRAMs are empty cells of their names, to be filled from the
                        memory views at chip level
======================  ==========================================================================================

The timing models are written from constraints without the input driving cells, because the model would otherwise
count the driver into every arc from a port. The SRAMs have typical views only, so every arc of the models that passes
through a bank or a statistics memory is an estimate at SS and FF.

Outline and pins
----------------

The block is 227.286 x 142.560 um. Command and fill pins are on the north edge above the bank row, the output on the
east edge, the ring on the west edge, and the clocks, resets and scan pins on the south edge. Signal pins are on M4
(east and west edges) and M5 (north and south edges). The block uses M1 to M7 for signals and M8 and M9 for its
grid, so the chip can route over it on M8 and above only where its own M9 straps leave room.

Power
-----

The supply pins are the block's M9 straps: 24 for VDD and 24 for VSS, 1.6 um wide, running the full height of the
core in three pairs per bank column. The chip's grid must connect to every strap. Static drop inside the block was
judged by sign-off with ideal supplies on these straps, at the workload's power (197 mW in the first whole sign-off),
so the chip's own drop down to the straps adds to it, and the drop limit of the specification must be shared
between the two levels.

Clocks and resets
-----------------

``core_clk`` and ``ring_clk`` enter on the south edge and each drive a buffered tree with about 290 to 310 ps
(``core_clk``) and 130 to 145 ps (``ring_clk``) of insertion delay at SS after the clock-tree stage. The port budgets
of the constraints are counted from the mean clock arrival at the port registers, so the chip's tree should
balance the block's clock pins against the neighbours' registers with that latency taken into account. Both resets
are asynchronous to their clocks and are synchronized inside the block for assertion and release. A reset pulse must
last at least three cycles of its clock.

Scan
----

Sixteen chains stand between ``scan_in[i]`` and ``scan_out[i]``: chains 0 to 14 in ``core_clk`` and chain 15 in
``ring_clk``. In the shift mode both clocks run at 200 MHz with ``scan_en`` and ``scan_mode`` high. The chains hold
about 1,130 flops each in ``core_clk`` and 355 in ``ring_clk``.

Registers duplicated for fan-out
--------------------------------

The registers that placement copied, with their slack before and after, are listed in the duplication document
(``doc/duplication.rst``) and in ``build/svh_top/reports/duplication.csv`` of each build. The copies carry the
original's name with ``_dup1`` appended.
