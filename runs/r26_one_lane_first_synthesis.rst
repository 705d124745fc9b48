r26: first synthesis of the one-lane derivative and its outline
===============================================================

Commit 0e1ea2e, ``make LEVEL=svh_one_lane synth floorplan NUM_CORES=8`` in the working folder: the copy of the tree
with release 1.2.1's patches and the derivative's register patch, synthesized with the wrapper ``svh_one_lane`` as
top (18 s).

Synthesis gave 47,852 cells, of which 10,942 are registers and 1,720 inferred clock gates, with a cell area of
12,392.2 um2 including the 10 macros (5,056.1 um2). That is 61% of the block's 78,141 cells of the same synthesis,
so the one lane removes 39% of the cells, as the requirements expect, and stays under the ceiling of 96,000.
The estimate of the layout met the 673 ps clock with 1 ps to spare, as for the block.

Outline
-------

The outline is derived as the block's was. With every flop counted as its scan flop the standard cells take
8,236.5 um2, and with the macros (8 x 8.36 x 33.6 um plus 2 x 16.72 x 84.0 um) the core at 66% is 20,140 um2. An
even number of rows near 1.6:1 gives 416 rows of 0.27 um, and the width 3,321 sites of 0.054 um::

    floorplan: cells 8236.5 um2 (flops as scan flops), macros 5056.1 um2, core 416 rows x 3321 sites
    floorplan: core 179.334 x 112.320 um, utilization 66.0%

The core is 179.334 x 112.320 um (1.597:1) and the die, with the 1.08 um margin, 181.494 x 114.480 um
(20,777.4 um2). The outline was fixed there (``CORE_ROWS`` and ``CORE_SITES`` in ``levels/svh_one_lane/level.mk``)
and entered as the ``die_area_um2`` goal of ``signoff/svh_one_lane.toml`` with a maximum of 20,778 um2.

==============================  ====================  ====================
figure                          svh_top               svh_one_lane
==============================  ====================  ====================
cells                           78,141                47,852
registers                       17,292                10,942
clock gates                     2,797                 1,720
cell area, flops as scan flops  13,557.5 um2          8,236.5 um2
macros                          7,303.3 um2           5,056.1 um2
core                            225.126 x 140.400 um  179.334 x 112.320 um
==============================  ====================  ====================

The block's figures are those of the same synthesis script on release 1.2's RTL. A later patch of the derivative
ties lane 1's half of the output beat (36 registers fewer, 46,758 cells); the outline stays as derived here, and
the floorplan's utilization is then 65.5%, within the floorplan check's point of the target.
