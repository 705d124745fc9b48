r01: first full-size synthesis and placement
============================================

Commit d9ecb7a, ``make flow-place NUM_CORES=4`` on a clean checkout, 94 s in all.

Synthesis of the full design at ``LANES = 2`` gave 78,585 cells, of which 17,292 are registers and 2,797 inferred
clock gates, with a cell area of 19,451.8 um2 including the 18 macros (7,303.3 um2). That is the count nearest the
planned 80,000, so ``LANES`` stays at 2. With every flop counted as its scan flop the standard cells take
13,557.5 um2, and at 66% utilization with the macros the core is 225.126 x 140.400 um (1.60:1) and the die
227.286 x 142.560 um. Finding R8 of the review is closed by this measured outline.

The banks stand in one row under the north edge with channels of 11.42 um, and the statistics memories stand at the
south edge on the lane boundary. Placement swapped 17,286 flops for scan flops and stitched 16 chains of 355 to 1,132
flops (15 in ``core_clk``, one in ``ring_clk``).

Timing at SS with 5% derate and ideal clocks, before any timing repair::

    worst slack max -59.6
    tns max -125.6
    g_lane[0].u_lane.g_camera[0].g_axis[1].step_change[4]/D   579.4  639.0  -59.6 (VIOLATED)
    g_lane[0].u_lane.u_datapath.stage_error[6]/D              619.2  633.2  -14.1 (VIOLATED)

The worst path is the corner-difference step of the command setup (stages 1 and 2), not the coordinate recurrence or
the bank read. An earlier placement of the same RTL with eight threads read -29.1 ps, so the spread between runs is of
the same size as the miss. Timing repair after the clock tree is the next step.

The floorplan check failed one item: the last bank of lane 0 ends 0.1 um east of the die's middle, because the bank
row is packed from the west edge rather than centred on the lane boundary.
