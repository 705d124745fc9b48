r27: first placement of the one-lane derivative, and the balance of its parts
=============================================================================

``make LEVEL=svh_one_lane place report-place NUM_CORES=8`` in the working folder, on the outline of r26, with the
flow scripts that serve both levels (commit 4ba6c19 holds them). Placement took 45 s.

Floorplan
---------

The block's plan does not fit a core 112.32 um tall: the bank row takes 38 um under the north edge and an upright
statistics memory 84 um. The derivative's plan therefore splits the core at x = 66.771 um. The east part holds the
bank row, four columns at the block's pitch of 28.141 um with channels of 11.421 um, with the ``cmd_`` and ``fill_``
pins above it, and the lane's pipeline south of it down to the output at the east edge. The west part holds both
statistics memories upright at the south edge, facing each other across the statistics unit and the solver, with
the ring node and the registers above them at the west edge.

The first placement put the memories' centre at x = 33.0 um with a 20 um gap, as in the block. The second moved it
to x = 28.72 um with a 22 um gap (see the first full pass, r28, for the routing fault that decided it). The local
utilization of each part is the standard-cell area whose centre lies in it, against the part's area less the
macros and their 1 um keep-outs (``scripts/part_utilization.py`` on ``3_place.def``):

=================================  ===========================  ======================  ===============================
figure                             first (centre 33.0, gap 20)  second (28.72, gap 22)  kept (28.72, gap 22, final RTL)
=================================  ===========================  ======================  ===============================
west part, x 0 to 66.771 um        2,411.3 um2, 55.8%           2,481.6 um2, 57.4%      2,441.6 um2, 56.5%
east part, x 66.771 to 179.334 um  6,092.5 um2, 61.4%           6,015.9 um2, 60.6%      5,959.9 um2, 60.1%
whole core                         8,503.8 um2, 59.7%           8,497.5 um2, 59.7%      8,401.5 um2, 59.0%
worst setup slack, placed, SS      -10.0 ps                     not reported            -27.5 ps
registers duplicated               5 of 8                       5 of 6                  12 of 13
=================================  ===========================  ======================  ===============================

The lane's pipeline spills a few um west of the bank row, between the east memory and the banks, which is why the
east part stays 3.6 points above the west one. Moving the boundary further would take bank columns off the block's
pitch, and the second placement came within 3.2 points, so the split stayed. The kept column is the same
floorplan on the final RTL (the derivative's output merge ties lane 1's half of the beat, 36 registers fewer).

Timing at SS with ideal clocks, before repair: the worst paths run from ``out_tready`` (270 ps of input delay)
through the output FIFO's load enable, a fan-out of 32, to the lane's head word (``head_word[5]`` at -27.5 ps).
The block has the same path. Repair after the clock tree closed it (r28).

Congestion
----------

Global routing of the kept placement ended with 25 tracks over the adjusted capacity on 24 gcell edges, all with
free tracks, none short of a track::

    [INFO GRT-9038] Overflow: 25 tracks on 24 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (87.8, 82.1) (90.1, 84.4) um: 94% of what detailed routing can fill

The congestion report puts every such edge in the bank channels just below the banks' pins (y 81 to 85 um), where
the sample multiplexers gather, as in the block. Detailed routing left no violation there (r28), so the channels
got no placement blockage.

Picture
-------

``doc/svh_one_lane_placement.png`` (``scripts/floorplan_picture.py --def build/svh_one_lane/3_place.def --wrapper
u_block``) shows the kept placement by unit.

Spares and scan
---------------

31 spare groups (the block's 48 groups on 31,608 um2 of core, scaled to 20,143 um2), 620 cells, every standard cell
within 20.4 um of a group. 16 chains, 15 in ``core_clk`` and one in ``ring_clk``, of 355 to 709 flops.
