r32: first synthesis and placement of the speed grade at 625.0 ps
=================================================================

``make LEVEL=svh_top_1600 synth floorplan place NUM_CORES=8`` in the working folder, on commit 951e56d: the two-lane
block under the top ``svh_top_1600``, with release 1.2.1's and the speed grade's patches, and ``core_clk`` at 625.0
ps in the copy's constraints. The floorplan, pins and macros are those of ``svh_top``. Synthesis took 21 s, the
floorplan 4 s and placement 41 s.

Synthesis and starting utilization
----------------------------------

Synthesis at 625.0 ps bought almost no area. Against ``svh_top`` at 673.4 ps, synthesized on the same day from the
same flow:

==================================  ==============================  ==================================
figure                              ``svh_top``, 673.4 ps           ``svh_top_1600``, 625.0 ps
==================================  ==============================  ==================================
cells after synthesis               78,141                          79,621
registers                           17,292                          17,292
cell area after synthesis           19,418.1 um2                    19,504.0 um2 (+85.9 um2, +0.44%)
synthesis's own estimate            met with 4 ps to spare          met with 7 ps to spare
utilization at the floorplan        65.9%                           66.2% (bound 67%)
==================================  ==============================  ==================================

The floorplan check counts every flop as its scan flop: 13,610 um2 of cells and 7,303 um2 of macros in a core of
31,608 um2. The 86 um2 of growth is a quarter of the 347 um2 left under the bound.

Worst placed paths by class
---------------------------

``flow/path_classes.tcl`` sorts the worst path of every endpoint by where it starts and ends. Placement runs no
setup repair, so these are the slow corner's slacks with ideal clocks, before the tree and before any resizing or
change of threshold voltage (``build/svh_top_1600/reports/3_place_classes.tsv``, endpoints under 30 ps):

=====================================  =========  ===========  ===============================================================
class                                  endpoints  worst slack  worst path
=====================================  =========  ===========  ===============================================================
ports                                  78         -77.8 ps     ``out_tready`` to ``g_lane[0].u_lane.head_word[23]``
coordinate stepping and bank address   26         +5.7 ps      slot taps to the bilinear stage's ``bottom_lower_6``
SRAM read to taps                      0          over 30 ps
multipliers                            260        -2.0 ps      ``sample_9`` to ``u_gain_a`` ``nibble_product_10``
statistics and solver                  23         +8.7 ps      ``u_solver.u_multiplier.out_product`` to ``accumulator``
other                                  96         -3.9 ps      ``g_lane[0].u_lane.sums[92]`` to ``sums[107]``
=====================================  =========  ===========  ===============================================================

The ports' worst path is the one that the timing plan expected (finding S5). ``out_tready`` arrives 270 ps after the
clock and passes the input buffer, the output register's load term and the lane's head-load enable before it fans
out to 32 head-word multiplexers::

    270.0  272.3 ^ out_tready (in)
     24.7  297.1 ^ input5099/Y (BUFx3_ASAP7_75t_SL)
     24.3  331.0 v _105228_/Y (AND2x4_ASAP7_75t_SL)
     31.9  368.3 v _124412_/Y (AO21x2_ASAP7_75t_SL)
     40.9  409.3 v _124423_/Y (OR2x4_ASAP7_75t_SL)       fan-out 13
     71.2  480.6 v _124424_/Y (OR3x2_ASAP7_75t_SL)       fan-out 32
     79.3  560.8 v _136102_/Y (OA332x1_ASAP7_75t_R)
     59.2  619.9 v _136105_/Y (OA211x2_ASAP7_75t_R)
     20.6  640.6 ^ _136226_/Y (NAND2x1_ASAP7_75t_R)
    -77.8 ps slack, against 562.8 ps required

The OR3 that drives the fan-out of 32 and the two RVT complex gates behind it take 210 ps, so sizing, SLVT and a
buffer tree on the enable are the first levers. The ``cmd_`` inputs came within 2.1 ps (``cmd_tvalid`` to
``u_cmd_in.cmd_tready``). No read from a tile bank came within 30 ps with ideal clocks, although the 10% derate of
the typical-only views is in.

Congestion
----------

The floorplan is that of ``svh_top``, and so is the congestion. Global routing of the repaired tree stage (r33)
ended with 101 tracks over the adjusted capacity on 99 gcell edges, none short of a track, against 82 on 82 for
``svh_top``::

    [INFO GRT-9038] Overflow: 101 tracks on 99 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (164.2, 11.4) (166.4, 13.7) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Duplication at placement
------------------------

Four registers met the rule (slack under 30 ps with over 16 sinks or a span over 50 um), and three copies were
kept, with the placement's slack at the register's output before and after::

    duplicate: u_block.u_solver.u_multiplier.operand_a[10] (fanout), fan-out 17 to 9 and 8, slack at QN 10.6 to 65.5 ps
    duplicate: u_block.g_lane[1].u_lane.u_datapath.u_bilinear_b.g_channel[1].sample_9[2] (fanout), fan-out 19 to 9 and 10, slack at QN 25.6 to 53.3 ps
    duplicate: u_block.u_solver.normalized[24] (fanout), fan-out 17 to 16 and 1, slack at QN 28.3 to 40.0 ps

Not checked here: the picture of the placement, which is that of the final layout in r33.
