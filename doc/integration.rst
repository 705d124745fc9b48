Integration notes
=================

``svh_top`` is the Kurtatsch-SVH harmonizer as one flat hard macro on ASAP7. It runs ``core_clk`` at 1.485 GHz and
``ring_clk`` at 100 MHz, holds 18 SRAM macros, and takes its block commands and source pixels from the north, sends
composited pixels to the east and talks to the register ring on the west. Port behaviour and the register map are in
the interface description, and the reasons behind the floorplan are in the specification (section Floorplan).

This page describes release 1.5, the final layout that the main line builds (commit 84b32e7 at eight threads, to the
digests of ``releases/1.5.digests``). Its last stage is the leakage recovery that follows the ECO stage
(specification, section Leakage recovery). Release 1.5 has the RTL of release 1.2 with the register ``REVISION`` and a
mend of the command port (see `Mis-framed commands on earlier releases`_). It keeps the floorplan, the pins of release
1.1, the 48 groups of spare cells and the scan structure of release 1.2, which run r17 built with ``make signoff``
from a clean clone and signed off (SIGNOFF PASS, 29 checks passed). Every figure stands in a table with the check or
command that produced it. Figures labelled r17 are those of release 1.2's layout, and release 1.5 is signed off in run
r37.

.. image:: floorplan.png
   :width: 100%
   :alt: floorplan of svh_top with the SRAMs, the standard cells of each unit, the pins by interface and the M9 straps

The picture is drawn by ``make floorplan-picture`` from the final DEF. Standard cells that keep their hierarchical
name take their unit from it, and the cells that synthesis flattened take the unit of the cells they are wired to.
The picture shows the final layout of release 1.2.1 from run r21, whose cells and places are those of release 1.2.

Choosing a macro
----------------

The design comes as three hard macros with the same ports, ring clock, port budgets and register map, so the chip
connects each in the same way and the same software drives all three:

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - item
     - ``svh_top``
     - ``svh_one_lane``
     - ``svh_top_1600``
   * - lanes and views
     - two lanes, views 0 to 3
     - one lane, views 0 and 1
     - two lanes, views 0 to 3
   * - ``core_clk``
     - 1.485 GHz (673.4 ps)
     - 1.485 GHz (673.4 ps)
     - 1.6 GHz (625.0 ps)
   * - throughput
     - 2.3323 Gpixel/s on the workload, four 4K60 views need 2.0
     - 1.4448 Gpixel/s on the workload, two 4K60 views need 1.0
     - 2.5129 Gpixel/s on the workload, four 4K60 views need 2.0
   * - die
     - 227.286 x 142.560 um
     - 181.494 x 114.480 um
     - 227.286 x 142.560 um, with the pins of ``svh_top``
   * - SRAM macros
     - 18
     - 10
     - 18
   * - power on the workload
     - 76.10 mW (estimate)
     - 45.83 mW (estimate)
     - 78.85 mW (estimate)
   * - release
     - 1.5
     - 1.6
     - 1.7
   * - ``REVISION``
     - 0x0000_1500
     - 0x0000_1600
     - 0x0000_1700
   * - ``CONTROL`` at reset
     - 0x6
     - 0x2
     - 0x6
   * - views
     - ``build/svh_top/views``
     - ``build/svh_one_lane/views``
     - ``build/svh_top_1600/views``

Take ``svh_one_lane`` when the chip shows at most two of the four views, and ``svh_top_1600`` when the chip clocks the
block from a 1.6 GHz clock (see `Choosing a speed grade`_). The throughput and power are those of the whole sign-off
of each macro's release (run r37). Each throughput is that of the bench's ``workload``
run, whose order of commands and fill packets `Latency and block spacing`_ describes. The other sections of this page
describe ``svh_top``. The other two macros are hardened in the same way, and the specification's sections One-lane
derivative and Speed grade give their outlines and floorplans. The views of each carry its name (``svh_one_lane.lef``,
``svh_top_1600_SS.lib`` and so on), and ``make LEVEL=svh_one_lane views`` or ``make LEVEL=svh_top_1600 views`` builds
them.

On the derivative, lane 1's half of the output beat (``out_tdata[63:32]`` and ``out_tkeep[7:4]``) is tied to zero,
so ``out_tvalid`` follows lane 0 alone; you may leave those outputs unconnected or connect them as for ``svh_top``.
A command for views 2 or 3 is taken at the port, discarded and counted in ``FRAMING``, and a fill beat for lane 1
is dropped. ``CONTROL`` bit 2 reads zero and ignores writes, so software tells the macros apart by reading
``CONTROL`` after reset (0x2 on the derivative, 0x6 on ``svh_top``), since ``ID`` is the same on both. ``REVISION``
gives the base-layer release in bits 15:8, and release numbers count for both macros together, so the value never
repeats between them. The interface description has the details (One-lane derivative).

The derivative's pins keep the block's edges and layers but not its coordinates: they are frozen at release 1.3 in
``flow/svh_one_lane_pins.csv``. Its supply pins are the M9 strap pairs of its four bank columns, repeated at the
column pitch across the die, and its IR drop within the block was 1.13% in r29. Its timing views were written as
the block's, each in a session of its own mode and corner.

Choosing a speed grade
----------------------

``svh_top_1600`` is the two-lane block hardened for a ``core_clk`` of 1.6 GHz (625.0 ps). It has the ports, pins, pin
order, outline and 18 macros of ``svh_top``, so its abstract fits the place that the chip has made for ``svh_top``,
and its connections need no change. Only the cell name differs, so a chip library can
hold both grades without a clash of names. The ring clock, the port budgets (340 ps on ``cmd_`` and ``fill_``, 270 ps
on ``out_`` and 4 ns on ``ring_``), the scan modes at 200 MHz, the first-pixel latency of 22 cycles and the register
map are those of ``svh_top``.

Take the speed grade when the chip already has a 1.6 GHz clock and would otherwise need a clock of its own at 2.5
times the pixel clock for the block. Drive ``core_clk`` from that clock, and time the block with the speed grade's
views and constraints, which carry the 625.0 ps period and the bounds derived from it (312.5 ps on the scan ports in
functional mode, 625.0 ps on ``core_rst_n`` and across the two clocks). The chip's own side of each port keeps its
budget, since the budgets do not scale with the period.

On the workload, the speed grade sustains 2.5129 Gpixel/s at 625.0 ps, with the first pixel 22 cycles after every
command (run fn1600). This figure is the block's cycles at the faster clock and claims no view above 60 frames. A
lane carries two views, and a 4K120 view beside a 4K60 view on one lane would need 1.49 Gpixel/s, while one lane
sustains about 1.26 Gpixel/s at 1.6 GHz. Run every view at 60 frames, as on ``svh_top``, since the frame and parity
rules assume it (design review, findings S1 and S2).

Software tells the macros apart by ``REVISION`` at 0x028, whose bits 15:8 give the base-layer release and bits 7:0
the metal revision. Release numbers count for the three macros together, so a value never repeats between them:

=======  ================  ===================================================
release  macro             ``REVISION`` (0x028)
=======  ================  ===================================================
1.2      ``svh_top``       zero, like every unused address
1.2.1    ``svh_top``       0x0000_1201 (base layers of 1.2, metal revision 1)
1.3      ``svh_one_lane``  0x0000_1300
1.4      ``svh_top_1600``  0x0000_1400
1.5      ``svh_top``       0x0000_1500
1.6      ``svh_one_lane``  0x0000_1600
1.7      ``svh_top_1600``  0x0000_1700
=======  ================  ===================================================

``CONTROL`` reads 0x6 after reset on both grades, so it tells only the derivative apart.

Mis-framed commands on earlier releases
---------------------------------------

Releases 1.0 to 1.4 carry a defect of the command port. A beat 4 without ``cmd_tlast`` discards its command, but
these releases hold that beat until the packet, frame and issue conditions of its header are met. If the header names
a fill packet that the fetch engine never sends, which is likely once the stream has lost its framing,
``cmd_tready`` stays low and the command port stops for good, with every later command of both lanes behind it. A
fetch engine that can send a command with ``cmd_tlast`` missing at beat 4 can therefore stop the command port of
these releases. Releases 1.5, 1.6 and 1.7 take such a beat one cycle after it appears, discard the command and count
it in ``FRAMING`` (specification, section Commands).

Views
-----

``make views`` writes the hand-off views of release 1.5 into ``build/svh_top/views`` from the final database. The
views of an earlier release are written by ``make views`` in a checkout of its own commit, and those of release 1.2.1
as `Building a fix`_ describes. Each timing model is written in a session of its own mode and corner, so that it
carries its own corner's delays.

==================================  ====================================================================================
file                                content
==================================  ====================================================================================
``svh_top.gds``                     the layout, with the 18 SRAMs as empty cells of their names, to be filled from the
                                    memory views at chip level
``svh_top.lef``                     the abstract: outline, signal pins, VDD and VSS pins on the supply straps, and the
                                    obstructions described under Outline and placement
``svh_top.v``                       the routed netlist, with the scan chains stitched and the duplicated registers
``svh_top.spef``                    parasitics of the routed netlist, extracted with the kit's one set of RC rules, so
                                    they serve every corner
``svh_top_func.sdc``                the functional constraints as the router read them, with the input drivers, output
                                    loads and derates
``svh_top_shift.sdc``               the shift constraints, written in the same way
``svh_top_capture.sdc``             the capture constraints, written in the same way
``svh_top_{SS,TT,FF}.lib``          timing models of the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                                    (0.77 V, 0 C)
``svh_top_shift_{SS,TT,FF}.lib``    timing models of the shift mode at the same corners, with the scan ports and the
                                    other signal ports timed against the 200 MHz clocks
``svh_top_capture_{SS,TT,FF}.lib``  timing models of the capture mode at the same corners, with the reset pins timed
                                    as inputs of their domain
``*_clocks.csv``                    the mean clock arrival at the registers of each clock (ps), in one file beside each
                                    timing model
``svh_top_scan.json``               every chain with its ``scan_in`` and ``scan_out`` pins, clock, length, inversion and
                                    first and last flop, the shift frequency of each clock, and the values of
                                    ``scan_en`` and ``scan_mode`` in shift and functional mode
``duplication.csv``                 the registers that placement copied, with fan-out and slack before and after
``svh_top_spares.csv``              every spare cell and tie cell with its group, cell, place and tie nets (see
                                    Metal-only fixes)
``manifest.txt``                    the commit of the tree that wrote the views, with ``-dirty`` if it had uncommitted
                                    changes, and a SHA-256 digest of every file above
==================================  ====================================================================================

``make views`` removes every file of the folder that it did not write, so no view of an earlier layout is left
beside the new ones. Rebuild the views after every change of the final database, and hand over only views whose
manifest names a clean commit.

``make check-views`` checks that the views agree with each other. It fails when one of these does not hold:

* every file matches its digest in the manifest, and no file is missing from it
* every port of the netlist is in the abstract, on its planned edge and layer and under no obstruction, and in every
  timing model with the same direction, bus width and clock
* M1 to M7 are closed in the abstract, and VDD and VSS are pins with straps on M9
* every timing model meets the port budgets below at its corner
* the chains of the scan description use every scan port once, at the shift constraints' clocks and held values
* the parasitics name every port, and every register of the duplication list is in the netlist
* the spare table lists every spare and tie cell of the netlist, with the cell and place of the final DEF and the
  tie net of every input, each spare that a fix uses is connected exactly as the table gives, no other spare output
  drives a net, and every group holds the cells and tie cells that the settings give (``flow/settings.tcl``, Spare
  cells)

The timing models are nominal. The router's model writer ignores the timing derates of the constraints (5% early and
late on cells and nets, 10% on the SRAM cells), so your timer must apply the block's on-chip variation to the models
itself. ``make check-views`` applies those derates to the models' delays and to the clock arrival when it holds the
models to the port budgets, so its margins are those of a derated timer. The models also leave out the exceptions
that the constraints write with ``-to``, which are the bounds between ``core_clk`` and ``ring_clk`` inside the
block. ``scan_en`` and ``scan_mode`` have no arcs, because every mode holds them static.

The models are written from the constraints without the input driving cells, because the model would otherwise count
the driver into every arc from a port. Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, which give the insertion delay of section Clocks against the pin's input slew.

Outline and placement
---------------------

==========================  ============================================================  =========================
item                        value                                                         source
==========================  ============================================================  =========================
outline                     227.286 x 142.560 um (32,401.9 um2, 1.59:1), origin at the    floorplan, fixed at RTL
                            lower left corner                                             freeze
core                        225.126 x 140.400 um, 1.08 um inside every die edge           floorplan
rows                        520 rows of 4,169 sites (0.054 x 0.270 um)                    floorplan
orientation                 R0 only (the abstract gives no symmetry)                      abstract
signal routing              M2 to M7                                                      floorplan
supply routing              M1 and M2 rails, M5 and M8 over the macros, M9 straps         power grid
==========================  ============================================================  =========================

Place the block in R0, with the fetch engine to the north, the compositor abutting the east edge and the register
ring to the west.

The abstract obstructs M1 to M7 over the whole outline, apart from a band 0.2 um deep along the edges on the pin
layers. In that band, M5 on the north and south edges and M4 on the east and west edges show the block's own shapes,
cut back from every pin, so that your router can reach the pins from outside the outline. M8 is obstructed
everywhere except on its supply straps over the macros, which are VDD and VSS pins. M9 carries no obstruction. Its
straps are the block's main VDD and VSS pins, and the chip may route signals on M9 over the block between them. No
other layer is open to the chip's signals.

Pins
----

Every signal pin is a 24 x 84 nm shape that touches the die edge, on M5 on the north and south edges and on M4 on the
east and west edges. Positions are pin centres, measured from the lower left corner of the die, as the abstract of
``make views`` gives them.

==========  =============================================================  =====  ======  =====  ====================
interface   ports                                                          pins   edge    layer  position (um)
==========  =============================================================  =====  ======  =====  ====================
command     ``cmd_tdata[127:0]``, ``cmd_tvalid``, ``cmd_tlast``,           131    north   M5     x 9.516 to 217.836
            ``cmd_tready``
fill        ``fill_tdata[255:0]``, ``fill_tvalid``, ``fill_tlast``,        259    north   M5     x 66.348 to 189.996
            ``fill_tready``
output      ``out_tdata[63:0]``, ``out_tkeep[7:0]``, ``out_tvalid``,        74     east    M4     y 6.732 to 49.740
            ``out_tready``
ring        ``ring_in_data[31:0]``, ``ring_in_valid``,                     66     west    M4     y 120.876 to 133.836
            ``ring_out_data[31:0]``, ``ring_out_valid``
ring        ``ring_clk``                                                   1      west    M4     y 127.980
ring        ``ring_rst_n``                                                 1      west    M4     y 120.972
core        ``core_clk``                                                   1      south   M5     x 94.284
core        ``core_rst_n``                                                 1      south   M5     x 38.604
scan        ``scan_in[15:0]``                                              16     south   M5     x 2.028 to 225.228
scan        ``scan_out[15:0]``                                             16     south   M5     x 115.020 to 118.284
scan        ``scan_en``                                                    1      south   M5     x 111.660
scan        ``scan_mode``                                                  1      south   M5     x 38.700
==========  =============================================================  =====  ======  =====  ====================

The command and fill pins are interleaved above the bank row, between its outer banks. ``ring_clk`` and
``ring_rst_n`` sit with the ring pins on the west edge, and ``core_clk`` and ``core_rst_n`` on the south edge.

The pins are frozen at release 1.1. From release 1.2 on, the flow places every pin from a pin table that was
generated once from the final layout of 1.1, so every pin keeps the edge, layer, centre, size and order along its
edge that it has in 1.1, and the positions above are those of 1.1. A chip that has placed the abstract of 1.1 keeps
its connections to the block. Sign-off's ``frozen`` check compares the ports, the pin shapes, the pin order along
each edge and the outline with the layout of release 1.1, which ``make signoff`` builds beside the design from a
clean worktree of that release's commit (02628af), and it fails on any difference. In r17 it found no change in any
of the four. A later release moves a pin only when the chip asks for it, and its release note then lists every moved
pin with its old and new place (specification, section Pins).

Power
-----

The block's supply pins are its M9 straps and the M8 straps over the macros. The M9 straps run the full height of
the core, in three VSS and VDD pairs over every bank column: one pair over each bank and one over the channel between
them.

======  =====  =====  ========  ==============================================================  ==========
layer   net    count  width     position (um)                                                   role
======  =====  =====  ========  ==============================================================  ==========
M9      VSS    24     1.6 um    vertical, y 1.040 to 141.520 (from y 1.071 on the four straps   supply pin
                                over the statistics memories), centres at x 3.060, 12.950 and
                                22.841, each plus k x 28.141 for k = 0 to 7
M9      VDD    24     1.6 um    vertical, y 1.071 to 141.489, centres 2.800 east of each VSS    supply pin
                                strap (1.2 um gap)
M8      both          1.6 um    horizontal, 10.8 um pitch, over the bank row and the            supply pin
                                statistics memories only
M5      both          0.12 um   vertical, 1.2 um pitch, over the macros' M4 supply pins          internal
M1, M2  both          0.018 um  rails along every row                                           internal
======  =====  =====  ========  ==============================================================  ==========

Connect the chip's grid to every M9 strap of both nets. It may also drop onto the M8 straps between the M9 straps.

Sign-off judged the static drop with ideal supplies on the 24 M9 straps of each net, at the power of the testbench's
workload run.

===========================  =============================================================  ====================
figure                       value                                                          source
===========================  =============================================================  ====================
supply                       0.70 V, TT corner                                              r17 sign-off ``ir``
power on the workload        75.9 mW                                                        r17 sign-off
                                                                                            ``power``
SRAM share                   52.3 mW, of which 15.3 mW come from the typical SRAM views     r17 sign-off
                             at the workload's activity and 37.0 mW are the fixed 2.0 mW    ``power``
                             per tile bank and 2.5 mW per statistics memory of the
                             sign-off limits
standard cell share          23.6 mW (clock 8.3, registers 9.3, logic 6.0)                  r17 sign-off
                                                                                            ``power``
worst drop, VDD              6.61 mV (0.94%) at (179.5, 134.7) um, inverter ``_088439_``    r17 sign-off ``ir``
                             in the channel between tile banks 0 and 1 of lane 1, slot 1
worst drop, VSS              7.81 mV (1.12%) at (187.9, 137.7) um, clock buffer             r17 sign-off ``ir``
                             ``clkbuf_leaf_129_core_clk`` at the north end of the same
                             channel, above the bank row
===========================  =============================================================  ====================

The chip's own drop down to the straps adds to these figures, and the specification's limit of 3% per rail must be
shared between the two levels. With the block's share as measured, 1.88% (13.2 mV) of VSS and 2.06% (14.4 mV) of
VDD are left for the chip.

The SRAM clock pins are gated (see Clocks), so a pin runs only in the cycles that access its macro. The SRAM views
charge their clock energy on every edge of a clock pin, whether or not the macro is enabled, so the power figures
above rest on those views and on the duty of the gates on the workload. With every SRAM clock running, the same views
give 175.1 mW for the SRAMs (``make macro-duty`` in r17). A real memory spends part of that energy only on an access,
so it would save less than these views show. In shift mode ``scan_en`` forces every gate open, and the SRAMs see
every shift edge.

Clocks
------

``core_clk`` enters on the south edge and ``ring_clk`` on the west edge, among the ring pins. Each drives a buffered
tree from its pin, built with a skew bound of 30 ps. Every SRAM clock pin (``rclk`` and ``wclk`` of a tile bank,
``clk`` of a statistics memory) is driven by a clock gate of its own, 34 in all, which is placed beside the pin. The
gates stay on the clock while the tree is built, so the tree builder balances the SRAM pins behind them against the
registers and counts the delay of each gate. On the final layout every SRAM clock pin arrives between 2.3 ps before
and 9.5 ps after the mean of the registers that drive its macro, at SS on the extracted wires (``make memory-clock``
in r17, pins at 294.5 to 305.9 ps). After routing, the leaf drivers of the port registers are tuned on the extracted
wires, so that the registers behind each interface see nearly one clock.

Balance the chip's tree to the block's clock pins with the insertion delays below. Each is the mean arrival of the
clock at the block's registers with an ideal edge at the pin, midway between the early and late derated arrivals.
``make views`` writes it beside every timing model, in ``svh_top_<corner>_clocks.csv``,
``svh_top_shift_<corner>_clocks.csv`` and ``svh_top_capture_<corner>_clocks.csv``, which agree because every mode
uses one tree. The table gives these files as ``make views`` of commit 841dbac wrote them in run r17. The last column
is the mean that the sign-off ``clocks`` check read with the constraints' driving cell (``BUFx4``) on the pin, the
same in all three modes, and the port budgets below are counted from it.

======  ==========  ==============================  ==============================
corner  clock       mean arrival at the registers   mean arrival, driven pin
                    (``*_clocks.csv``, r17)         (r17 sign-off ``clocks``)
======  ==========  ==============================  ==============================
SS      core_clk    257.9 ps                        273.9 ps
SS      ring_clk    99.1 ps                         122.4 ps
TT      core_clk    192.7 ps                        203.4 ps
TT      ring_clk    75.1 ps                         88.8 ps
FF      core_clk    155.9 ps                        164.2 ps
FF      ring_clk    61.5 ps                         70.8 ps
======  ==========  ==============================  ==============================

The port registers of each interface spread as follows at SS, read on the extracted wires. The flow bounds each
spread to 30 ps. Sign-off bounds the distance of a port register's clock from the mean to 33.67 ps in ``core_clk``
and to 500 ps in ``ring_clk`` in functional mode, and to 250 ps in the scan modes.

==========================  ==============================  ===========================================================
port registers              spread                          source
==========================  ==============================  ===========================================================
``cmd_``                    8.7 ps                          ``make check-port-clock`` in r17
``fill_``                   13.5 ps                         ``make check-port-clock`` in r17
``out_``                    13.5 ps                         ``make check-port-clock`` in r17
``ring_``                   3.2 ps                          ``make check-port-clock`` in r17
all of ``core_clk``         13.1 ps from the mean at most   r17 sign-off ``clocks``
all of ``ring_clk``         7.1 ps from the mean at most    r17 sign-off ``clocks``
==========================  ==============================  ===========================================================

The two clocks are asynchronous to each other. Every path between them is bounded to one core period and has no hold
check.

Port budgets
------------

Each budget is the share of the clock period that the chip takes outside the block. The chip must deliver an input
within its budget after the clock edge, and the block makes every output valid early enough to leave the chip its
budget before the next edge. The min column is the earliest change, which the hold checks use. Budgets are counted
from the clock's mean arrival at the block's registers with the driven pin (last column of the insertion delays), so
the chip's tree must deliver the block's clock pin that much earlier than the clock of the neighbouring registers.
The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. Clock uncertainty is
20 ps for setup and 8 ps for hold.

Functional mode (``core_clk`` 673.4 ps, ``ring_clk`` 10 ns, ``scan_en`` and ``scan_mode`` low):

==============  ==========================================================  ========  ========  ========  ==========
interface       ports                                                       clock     max (ps)  min (ps)  kind
==============  ==========================================================  ========  ========  ========  ==========
command, fill   ``cmd_tdata``, ``cmd_tvalid``, ``cmd_tlast``,               core_clk  340       0         input
                ``fill_tdata``, ``fill_tvalid``, ``fill_tlast``
command, fill   ``cmd_tready``, ``fill_tready``                             core_clk  340       0         output
output          ``out_tready``                                              core_clk  270       0         input
output          ``out_tdata``, ``out_tkeep``, ``out_tvalid``                core_clk  270       0         output
ring            ``ring_in_data``, ``ring_in_valid``                         ring_clk  4,000     0         input
ring            ``ring_out_data``, ``ring_out_valid``                       ring_clk  4,000     0         output
scan            ``scan_in[14:0]``, ``scan_out[14:0]``                       core_clk  336.7     0         both
scan            ``scan_in[15]``, ``scan_out[15]``                           ring_clk  336.7     0         both
scan            ``scan_en``, ``scan_mode``                                  (none)    (none)    (none)    held at 0
reset           ``core_rst_n`` to its first synchronizer stage              (none)    673.4     no hold   max delay
reset           ``ring_rst_n`` to its first synchronizer stage              (none)    4,000     no hold   max delay
==============  ==========================================================  ========  ========  ========  ==========

Shift mode (both clocks at 200 MHz, ``scan_en`` and ``scan_mode`` high):

==============  ==========================================================  ========  ========  ========  ==========
domain          ports                                                       clock     max (ps)  min (ps)  kind
==============  ==========================================================  ========  ========  ========  ==========
core            ``scan_in[14:0]``, ``core_rst_n``, ``out_tready`` and the   core_clk  2,000     0         input
                ``cmd_`` and ``fill_`` inputs
core            ``scan_out[14:0]``, ``cmd_tready``, ``fill_tready`` and     core_clk  2,000     0         output
                the ``out_`` outputs
ring            ``scan_in[15]``, ``ring_rst_n``, ``ring_in_data``,          ring_clk  2,000     0         input
                ``ring_in_valid``
ring            ``scan_out[15]``, ``ring_out_data``, ``ring_out_valid``     ring_clk  2,000     0         output
scan            ``scan_en``, ``scan_mode``                                  (none)    (none)    (none)    held at 1
==============  ==========================================================  ========  ========  ========  ==========

Capture mode (both clocks at 200 MHz, ``scan_en`` held low and ``scan_mode`` high):

==============  ==========================================================  ========  ========  ========  ==========
domain          ports                                                       clock     max (ps)  min (ps)  kind
==============  ==========================================================  ========  ========  ========  ==========
core            ``scan_in[14:0]``, ``core_rst_n``, ``out_tready`` and the   core_clk  2,000     0         input
                ``cmd_`` and ``fill_`` inputs
core            ``scan_out[14:0]``, ``cmd_tready``, ``fill_tready`` and     core_clk  2,000     0         output
                the ``out_`` outputs
ring            ``scan_in[15]``, ``ring_rst_n``, ``ring_in_data``,          ring_clk  2,000     0         input
                ``ring_in_valid``
ring            ``scan_out[15]``, ``ring_out_data``, ``ring_out_valid``     ring_clk  2,000     0         output
scan            ``scan_en``                                                 (none)    (none)    (none)    held at 0
scan            ``scan_mode``                                               (none)    (none)    (none)    held at 1
==============  ==========================================================  ========  ========  ========  ==========

In capture mode the reset synchronizers are bypassed, so each reset pin reaches every register and clock gate
enable of its domain and is timed as an input of that domain, for setup and hold. Change it within the budget above,
as any other input. You must pulse only one of ``core_clk`` and ``ring_clk`` in each capture cycle. Paths between the
two clocks are then bounded as in shift mode, to one core period with no hold check, because their data was set by
the last shift edge. The specification gives the reasons (section Scan capture).

The table gives the worst port paths of each mode, read from the endpoint slacks that the sign-off ``slack`` check
wrote in r17. Capture gives the same paths and slacks as shift.

=======================================  ==================================================  ==================
worst port path                          slack                                               source
=======================================  ==================================================  ==================
input setup, functional, SS              +14.5 ps, ``out_tready`` to lane 0's                r17 sign-off
                                         ``head_word[10]``                                   ``slack``
output setup, functional, SS             +84.8 ps, ``cmd_tready``, then ``fill_tready`` at   r17 sign-off
                                         +103.5 ps                                           ``slack``
input hold, functional, FF               +8.3 ps, ``ring_in_data[24]`` to                    r17 sign-off
                                         ``u_ring.stage_data[1][24]``                        ``slack``
output hold, functional, FF              +52.5 ps, ``ring_out_data[20]``                     r17 sign-off
                                                                                             ``slack``
input setup, shift and capture, SS       +2,301.3 ps, ``core_rst_n`` through the bypass to   r17 sign-off
                                         lane 0's ``completed_0[1]``                         ``slack``
output setup, shift and capture, SS      +2,632.8 ps, ``scan_out[15]``                       r17 sign-off
                                                                                             ``slack``
input hold, shift and capture, FF        +5.8 ps, ``core_rst_n`` to its first synchronizer   r17 sign-off
                                         flop                                                ``slack``
output hold, shift and capture, FF       +52.5 ps, ``ring_out_data[20]``                     r17 sign-off
                                                                                             ``slack``
=======================================  ==================================================  ==================

Resets
------

Each clock domain has its own active-low reset pin, asynchronous to its clock. A reset of one domain alone returns
that domain to idle and leaves the other one running. At power-up, keep ``core_rst_n`` low until ``ring_clk`` has
made three edges with ``ring_rst_n`` low, or the core can perform a request that the ring node's power-up values
raise (interface description, Resets).

======================  ==================================================  ==================================
item                    ``core_rst_n``                                      ``ring_rst_n``
======================  ==================================================  ==================================
synchronizer            two flops in ``core_clk``, for assertion and        two flops in ``ring_clk``, for
                        release                                             assertion and release
minimum pulse           low at three ``core_clk`` edges (2.02 ns)           low at three ``ring_clk`` edges
                                                                            (30 ns)
assertion at the ports  ``cmd_tready``, ``fill_tready`` and ``out_tvalid``  ``ring_out_valid`` falls at the
                        fall at the third core edge after the pin falls     third ring edge after the pin
                        (the fourth if the first flop resolves late)        falls (the fourth if the first
                                                                            flop resolves late), and ring
                                                                            words in the node are dropped
release                 both statistics memories are cleared (512 core      the node passes words again after
                        cycles), then ``cmd_tready`` and ``fill_tready``    its fixed delay of six ring cycles
                        rise and STATUS bit 5 reads 1
ring access meanwhile   answered with the status "core not available"       an access already open in the
                                                                            core completes, and its answer
                                                                            is lost
======================  ==================================================  ==================================

The minimum pulse is the one that the specification states (section Minimum pulse). A shorter pulse can leave a ready
or valid flop set while the logic behind it is still in reset. The testbench asserts the minimum on every reset that
it applies in either domain, and one of its runs ends a reset sweep with the shortest pulse allowed.

While a domain is in reset, no port behind it accepts a transfer. In scan mode the synchronizers are bypassed and
each pin drives its domain's reset directly, so hold both reset pins high while you shift.

Scan
----

The block has full scan in 16 chains, stitched by placement. In shift mode both clocks run at 200 MHz with
``scan_en`` and ``scan_mode`` high, every clock gate is forced open and the reset synchronizers are bypassed. In
capture mode ``scan_en`` is low and ``scan_mode`` stays high, so the clock gates follow their functional enables and
the synchronizers stay bypassed, and one clock is pulsed in each capture cycle. In functional mode both pins are held
low. The reset synchronizer flops are not scanned.

==========  ================================  ==========  =======================
clock       chains                            flops each  inverted at ``scan_out``
==========  ================================  ==========  =======================
core_clk    0, 1, 3, 5 to 8 and 10 to 13      1,130       no
core_clk    2                                 1,133       yes
core_clk    4, 9 and 14                       1,131       yes
ring_clk    15                                355         yes
==========  ================================  ==========  =======================

The chain table is that of ``svh_top_scan.json``, which ``make views`` of commit 841dbac traced from the final
netlist in run r17 (17,311 scan flops). ``make check-scan`` shifts through every chain of the final netlist, and in
r17 all 16 chains passed. The spare flops are on no chain.

Metal-only fixes
----------------

The block carries 48 groups of spare cells for a logic fix after tape-out (the specification, section Spare cells).
Each group holds 18 spares, all LVT: two NAND2, two NOR2, an AND2, an OR2, two inverters, a buffer, an XOR2, an XNOR2,
an AO22 that serves as a 2:1 multiplexer, AOI21, OAI21, AOI22, OAI22, a flop (``DFFHQNx2``, output ``QN``) and a clock
gate. Two ``TIELOx1`` cells a group hold every spare input low, so the groups hold 960 cells in all (864 spares and 96
tie cells). Every logic cell of the block has a group within 22 um, or placement stops with an error. Instances are
named ``spare_g<group>_<kind>_<copy>`` (``spare_g12_nand2_1``, for example), tie cells ``spare_g<group>_tielo_<n>``
and their nets ``spare_g<group>_low_<n>``. In release 1.5 every spare is free (``make check-views``).

A fix keeps the base layers, so only routing changes:

==========================  ==========================================================================
layers                      in a fix
==========================  ==========================================================================
devices, poly, M1           unchanged. M1 holds the rails and the cells' own pins.
V1 to V6, M2 to M7          signal wiring, which may change
V7, M8, V8, M9              the power grid, unchanged
==========================  ==========================================================================

Building a fix
~~~~~~~~~~~~~~

A fix is made as an ECO and leaves the released design as it is. The main line holds the RTL, model, test cases,
constraints, flow scripts and sign-off configuration of release 1.5, so that ``make`` rebuilds release 1.5's
database from the checkout itself, and ``make check-digests`` holds its final DEF and GDS to
``releases/1.5.digests``. A fix on release 1.5 goes into a folder of its own, ``eco/1.5.1/``, and the Makefile's
``ECOS`` names it, so that ``make signoff`` builds and signs it off. ``ECOS`` is empty while no fix is open. The
fix's base is the main line's final layout, ``build/svh_top/final.def``, and its ``REVISION`` must read 0x0000_1501
(base layers of 1.5, metal revision 1).

Release 1.2.1, the fix that added ``REVISION`` to release 1.2, is the worked example of this section, and its files
stay in the tree. Its patches no longer apply to the main line, so there the copy stops with the name of the patch
that fails. You build it in a checkout of commit 1362230, the last whose main line is release 1.2, with
``make ECO=1.2.1 final views``, and ``make ECO=1.2.1 check-digests`` then holds its final DEF and GDS to
``releases/1.2.1.digests``. ``make release-layout RELEASE=1.2.1`` builds the same layout from commit 18425aa.

A fix is made of these files, named by its release:

===============================  ===================================================================================
file                             content
===============================  ===================================================================================
``eco/NAME/eco.mk``              the order of the patches, the base (empty for the main line's layout) and the fix's
                                 settings. For 1.2.1 these are the address and value of ``REVISION``, the routing
                                 layers M2 to M7 and the masks that may change.
``eco/NAME/*.patch``             the change to the main line's files. For 1.2.1 there is one patch each for the RTL,
                                 the model, the case generator, the generated ring case, the model test, and the
                                 view cases of ``check-views-rejects`` with used spares.
``eco/NAME/faults/``             the deliberate faults of the change for sign-off's ``faults`` check, written
                                 against the patched copy
``signoff/svh_top_eco.toml``     the fix's sign-off configuration (see `Sign-off of a fix`_)
===============================  ===================================================================================

``make ECO=NAME final`` runs these steps, and every other target takes ``ECO=NAME`` in the same way (``views``,
``check-views``, ``test-model``, ``verify``, ``check-equivalence``, ``compare-wiring``, ``compare-masks``,
``check-frozen``, ``check-digests``):

====================================  ==============================================================================
step                                  what it does
====================================  ==============================================================================
``scripts/eco_tree.py``               copies every file that git tracks into ``build/eco_NAME/src`` and applies the
                                      patches there in the order of ``eco.mk``, with ``patch -p1`` and no fuzz, so
                                      that a patch whose context has changed on the main line is not applied at a
                                      guessed place. A patch that no longer applies stops the build with its name and
                                      the failing hunks, and no copy is left (``make check-eco-rejects``). The copy
                                      is made again whenever a tracked file or a patch changes.
``scripts/eco_design.py``             writes ``build/eco_NAME/design.json``, the copy's design description with the
                                      copy's paths and its test cases on every bench run, for sign-off.
synthesis in the copy                 the copy's own ``make synth`` synthesizes the patched RTL into
                                      ``build/eco_NAME``, with the reference of the equivalence check.
the base                              ``make gds`` brings the main line's build up to date; the fix starts from
                                      ``build/svh_top/final.def``.
``flow/metal_fix_slack.tcl``          times the extracted base layout and writes the setup slack at SS and the hold
                                      slack at FF of every gate pin that the address registers reach
                                      (``reports/metal_fix_slack.tsv``).
``scripts/metal_fix_patch.py``        finds the patch logic and maps it onto one spare group. It writes the patch
                                      table ``metal_fix_patch.csv``.
``flow/metal_fix.tcl``                applies the patch table to the base database, holds every other net as special
                                      wiring and routes only the patch nets, on M2 to M7.
``scripts/splice_wiring.py``          copies the wiring of the patch nets into the patched DEF, whose other nets
                                      keep the wiring of the base.
``flow/metal_fix_final.tcl``          writes ``final.odb`` and ``final.v`` from the spliced DEF and times it at SS
                                      and FF, with the worst paths through the patch.
====================================  ==============================================================================

The layout of a fix is written to ``build/eco_NAME``, and once its release is made, ``make ECO=NAME check-digests``
holds its final DEF and GDS to ``releases/NAME.digests``.

The patch script maps a change of the read value at one register address. It builds the fix from nets that the base
already has. It gives every net that the eight address registers alone drive its truth table over the address, and
takes the fewest of those product terms that together select the word address of the fix (0x0A for 1.2.1), the ones
with the most setup slack first. The select then joins each bit that the new value sets at the gate that drives that
bit of the read value, at that gate's input with the most setup slack. An OR gate takes the select through an OR2.
An AND gate behind an inverter takes the inverted select through an AND2, or through the AO22, whose B inputs stay
low so that it is an AND2 of its A inputs. The script then picks the spare group nearest to these gates that still
has every kind of cell needed. Any other logic needs patch table rows of its own in the same columns, derived as the
script derives its own, from the base's nets and their slack.

The patch table has one row for each connection that the fix makes:

==========  ==================================================================================================
action      meaning of the row
==========  ==================================================================================================
``input``   the spare's input ``pin`` leaves its tie net and goes to ``net``
``output``  the spare's output ``pin`` drives ``net``, and ``detail`` gives the kind that the spare serves as
``move``    the input ``pin`` of a logic cell moves from the net in ``detail`` to ``net``
==========  ==================================================================================================

A spare's tie is cut only where its input is reconnected, and the tie cells stay with their other loads. Only the
patch nets and the cut tie nets are routed, 15 nets for 1.2.1, because the router would otherwise move neighbouring
wires and clock trunks, and hold at FF has only a few picoseconds of margin. On the layout of release 1.2 the script
chose group 27 for 1.2.1, 9.2 um from the gates of the patch, and used seven of its spares:

=====================  ===========  =======================  ============================================
spare                  cell         output                   inputs
=====================  ===========  =======================  ============================================
``spare_g27_nand2_0``  ``NAND2x1``  ``revision_decode_a_n``  ``_023475_`` (address bits 7 to 4 low),
                                                             ``_017272_`` (bit 0 low)
``spare_g27_nand2_1``  ``NAND2x1``  ``revision_decode_b_n``  ``_023473_`` (bit 3 high, bit 2 low),
                                                             ``_023391_`` (bit 1 high)
``spare_g27_nor2_0``   ``NOR2x1``   ``revision_select``      both decode outputs
``spare_g27_inv_0``    ``INVx2``    ``revision_select_n``    ``revision_select``
``spare_g27_and2_0``   ``AND2x2``   ``revision_read_0``      ``_063714_``, ``revision_select_n``
``spare_g27_mux2_0``   ``AO22x1``   ``revision_read_9``      ``_076072_``, ``revision_select_n`` (A1, A2)
``spare_g27_or2_0``    ``OR2x2``    ``revision_read_12``     ``_063636_``, ``revision_select``
=====================  ===========  =======================  ============================================

The ``revision_read`` nets take the place of the three nets in the inputs column at the inputs B of ``_124648_``
(bit 0), A of ``_135046_`` (bit 9) and B of ``_134969_`` (bit 12), which feed the read value that all three ring
channels load. Net and cell names are those of release 1.2's netlist, and a fix on release 1.5 finds its own.

The patch script maps only combinational logic. If your fix needs the spare flop or clock gate, connect its ``CLK``
to the leaf net of its clock nearest to the group, and check the skew that it adds there.

Spare table and checks
~~~~~~~~~~~~~~~~~~~~~~

``svh_top_spares.csv`` in the views lists every spare with its group, cell, place (um, lower left corner),
orientation and the tie net of each input, and the tie cells with no inputs. Its last three columns give the state
of each cell after a fix:

============  =========================================================================================
column        content
============  =========================================================================================
``use``       ``free``, ``used`` for a spare that the patch table connects, or ``tie``
``function``  for a used spare, its kind and output net (``nand2 -> revision_decode_a_n``)
``nets``      for a used spare, each connected pin with its net (``A:_023475_ B:_017272_ Y:...``)
============  =========================================================================================

The ``ties`` column of a used spare keeps only the inputs that stay on the tie net (``B1`` and ``B2`` of
``spare_g27_mux2_0`` in 1.2.1). ``scripts/spare_table.py`` takes the connections from the final DEF and fails if
they differ from the patch table.

``make check-views`` holds a used spare to the table. Each pin in ``nets`` must be on its net in the netlist, the
kind in ``function`` must match the instance name, and every other input must be on a tie cell. Any spare that the
table does not list as used must still have every input on a tie cell and its output open, so a spare output that
drives a net without a row in the table fails. ``make check-views-rejects`` runs a small case in
``tests/cases/views`` that holds both faults. On release 1.5 the check finds all 960 cells free or tie, and on
release 1.2.1 it found the 7 used spares as the table lists them.

Sign-off of a fix
~~~~~~~~~~~~~~~~~

A fix has a sign-off configuration of its own, ``signoff/svh_top_eco.toml`` (name ``svh_top_eco``), which includes the
locked ``signoff/svh_top_eco.limits.toml`` with the same bars as the design's. Its design is the patched copy
(``build/eco_NAME/design.json``), its bench reads the copy's test cases, and its files are the copy's synthesis and
the fix's layout. The ``[frozen]`` table takes the base's final layout (``build/svh_top/final.def`` for a first fix)
as its start and keeps the cells, fill, pins, pin order, outline, M1 and the supply grid, with the patch nets under
``except`` and a reason. The fix's own targets are ``[[goal]]`` entries on the run's figures, each with its reason: no
cell added, removed, moved or resized, at most the patch nets rerouted, power within 0.5% of the base's, setup and
hold slack no worse than the base's and the wire length at most 0.1% over it. The deliberate faults of
``eco/NAME/faults`` must fail the bench. The configuration in the tree is that of release 1.2.1, with its goals
against release 1.2 as run r17 signed it off. A fix on release 1.5 gives it its own paths, ``except`` list, faults and
goals against release 1.5's sign-off (run r37). ``signoff/svh_top.toml`` stays the configuration of the main line, and
``make signoff`` runs both once ``ECOS`` names the fix. These sign-off items judge a fix:

* ``frozen``: no cell was added, removed or moved, and the base layers are those of the release.
* ``equiv`` and ``rtl``: the patched netlist against the newly synthesized netlist and the changed RTL.
* ``structure``: no new loop, latch, unread input or undriven net. The free spares need no entry, because their
  outputs are open.
* ``slack``, ``electrical``, ``clocks``: timing, slew and load with the new wires, at every corner.
* ``routing``, ``antenna``, ``drc``, ``lvs``: the new wires, since rerouted nets can break antenna rules again.
* ``gatesim``, ``power``, and the scan shift simulation of the patched netlist. A spare flop joins no scan chain.

Two checks of the project compare the fix with its base. ``make ECO=NAME compare-wiring`` lists the nets whose
wiring differs from the base DEF, which must be the patch nets alone, and ``make ECO=NAME compare-masks`` lists the
GDS layers that change, which must be metal and via layers only.

A second fix
~~~~~~~~~~~~

A second fix on release 1.5 goes into ``eco/1.5.2/`` and is built with ``make ECO=1.5.2``. The silicon of 1.5.1
carries the first fix, so the second starts from the layout of 1.5.1 and from its RTL:

* ``eco/1.5.2/eco.mk`` sets ``ECO_BASE := 1.5.1``, so that the fix stage takes ``build/eco_1.5.1/final.def`` as
  its base and builds it first, and lists the patches of 1.5.1 ahead of its own in ``ECO_PATCHES``, so that its
  copy holds both changes. Its own patches are written against the main line's files with those of 1.5.1 applied
  (``git diff`` in a copy made by ``make ECO=1.5.1 eco-tree``), and they must bump ``REVISION`` to 0x0000_1502.
* ``ECOS`` names it, so that ``make signoff`` builds and signs it off. Its sign-off configuration is
  ``signoff/svh_top_eco.toml`` with the paths of ``eco_1.5.2``, its ``[frozen]`` start ``build/eco_1.5.1/final.def``,
  its own ``except`` list, goals and faults. Release 1.5.1 keeps the configuration of its own commit.
* The spare table of the views must then list the spares of both fixes as used: ``scripts/spare_table.py`` takes
  one patch table, so it must be given both, which it does not do yet.

Spares for a fix on release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 864 spares of release 1.5 are free, and all 48 groups are whole. The patch script takes a fix whole from the
group nearest to the gates of the patch that still holds every kind of cell the fix needs, and passes over a group
that lacks one. A first fix therefore takes the group nearest its gates. A second fix near the first finds that
group short of the kinds that the first used, and is taken from the next group unless the remaining cells suffice.
The spare table of each fix's views shows what is left.

Latency and block spacing
-------------------------

Edges are counted from the core edge that takes the last beat of a command. With every source pixel of the block
resident and ``out_tready`` high from then on, the block's first pixel stands on ``out_tdata`` from the 21st edge and
is taken at the 22nd, and its other 255 pixels follow one per cycle in raster order. The compositor's sync delay is
set to this latency.

===========================================  ============================================  =========================
figure                                       value                                         source
===========================================  ============================================  =========================
command to first pixel                       22 core edges (14.8 ns), the same for every   specification
                                             block
measured first pixel, earliest and latest    22 and 22 cycles                              r17 bench ``workload``,
                                                                                           ``make check-latency``
idle cycles between two blocks of one lane   at least 4 issue cycles                       specification
shortest block period of one lane            260 cycles (2.92 Gpixel/s for two lanes)      specification
sustained throughput on the workload         2.33 Gpixel/s                                 r17 bench ``workload``
sustained throughput, commands held back     2.78 Gpixel/s                                 r36 bench
===========================================  ============================================  =========================

The two lanes share the command and fill ports, so the sustained rate depends on the order in which the fetch engine
sends commands and fill packets, and on the length of its frames. The workload's figure assumes the bench's order,
in which each tail packet comes about 20 cycles before the running block's last read and each command right after
its block's packets, with frames of 6 and 8 blocks a lane and no frame that waits for a solve. The second figure
holds every command back to about 240 cycles after its lane's previous one, with frames of 24 and 26 blocks. The
specification gives the rules that the fetch engine must keep and the figures of other orders (Clocks and
throughput).

The two lanes share the output beat and are not aligned with each other. ``out_tkeep[3:0]`` marks lane 0's word and
``out_tkeep[7:4]`` lane 1's. An output stall stops only the issue stage, so the blocks after a stall keep their
22-cycle latency.

Estimates on typical SRAM views
-------------------------------

The tile banks and the statistics memories have typical views only, which serve the slow and the fast corner alike.
The constraints derate their cells by 10% each way instead of 5%. These figures therefore rest on the typical views
and are estimates:

* every setup and hold slack of a path that starts or ends at an SRAM, at SS and at FF, among them the 218 ps bank
  read that the pipeline budgets at 240 ps
* every arc of the timing models that passes through an SRAM
* the SRAM share of the power (52.3 of 75.9 mW, r17 sign-off ``power``) and with it the static drop
* DRC and LVS inside the SRAM outlines, which sign-off took as black boxes with their LEF pins

What is not signed off
----------------------

Release 1.5 is signed off as a whole in run r37. These items stay open:

* The DRC deck judges a draw of the die's windows, not all of them. On release 1.2's layout, the draw of r17 and
  eight further draws of run r19 judged 253 of the die's 345 windows and found no violation. Those windows hold
  85.2% of the signal wire. The other 92 windows were not checked (``runs/r19_drc_windows.rst`` lists them). The
  deck does not judge the 17 rules that stock blocks break too, which held 55,385 markers in r17.
* The sign-off ``rtl`` check leaves some compare points to random runs instead of a proof. On release 1.2 it left
  120 of 54,793 to 64 random runs of 20,000 cycles, which found no difference (r17 sign-off ``rtl``).
* The SRAMs have typical views only, so the figures listed under Estimates on typical SRAM views are estimates.
* The timing models are nominal, and your timer must apply the block's derates to them (see Views).
* Some mutants survive the testbench. They are listed with the reason for each in the testbench document, section
  Mutants.

Registers duplicated for fan-out
--------------------------------

The registers that placement copied, with their fan-out and their slack before and after, are listed in
``duplication.csv`` of the views. The register duplication document describes how they are chosen. The copies carry
the original's name with ``_dup1`` appended.
