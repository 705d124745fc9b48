r33: timing closure and first full pass of the speed grade
==========================================================

``make LEVEL=svh_top_1600 final gds NUM_CORES=8`` in the working folder, from r32's placement (commit 951e56d),
through the clock tree and its repair, detailed routing, the repair on the routed layout, leakage recovery and the
GDS. Leakage recovery stopped the first pass and was mended in commit 6e8410e; the layout that followed is the one
kept. The whole flow took 6.3 minutes at eight threads (clock tree and repair 108 s, shift hold 11 s, routing 141 s,
routed repair 26 s, leakage 27 s).

Closure by the levers of the plan
---------------------------------

The flow's own repair closed every class without a change of floorplan or RTL. After the tree, the slow corner was
116.5 ps short at the worst endpoint. The repair tries LVT and RVT first and takes SLVT only for what remains, and
it resized 53,500 cells (45,730 of them by threshold voltage), put in 215 buffers and restructured the
``out_tready`` cone. Each stage's worst slack, from the stage logs:

=======================================  ===============  ============  ==========  =========  ===========
stage                                    SS setup         SS setup TNS  FF hold     cells      SLVT
=======================================  ===============  ============  ==========  =========  ===========
tree built, before repair                -116.5 ps        -13,936 ps    -36.5 ps
repaired after the tree                  +1.3 ps          0             +5.2 ps     90,996     13.5%
global route, repaired                   +4.4 ps          0             +6.3 ps     92,534     13.4%
routed and repaired                      +11.4 ps         0             +6.1 ps
leakage recovery, final                  +11.4 ps         0             +6.1 ps     92,535     6.3%
sign-off ``slack``, SS and FF            +15.3 ps                       +6.5 ps
=======================================  ===============  ============  ==========  =========  ===========

The sign-off row is ``signoff run signoff/svh_top_1600.toml --only slack,electrical -j 4`` on this layout (run
``t1600_slack``, 1,238 s): 54 of 54 slack items and 19 of 19 electrical items passed. The worst paths there are
``cmd_tdata[10]`` into the command header (+15.3 ps) and ``out_tready`` to ``g_lane[0].u_lane.head_word[3]``
(+15.6 ps). After repair the ``out_tready`` cone takes 235 ps from the port to the head word's D pin, against 368
ps before: the port buffer is an SLVT BUFx12f, an INVx8 and a BUFx6f drive the fan-out, and the load term was
remapped ahead of the OA332 multiplexers::

      0.2700    0.5779 ^ input external delay
      0.0214    0.6117 ^ input5099/Y (BUFx12f_ASAP7_75t_SL)
      0.0124    0.6241 v rebuffer8027/Y (INVx8_ASAP7_75t_SL)
      0.0229    0.6469 v rebuffer10297/Y (BUFx6f_ASAP7_75t_SL)
      0.0388    0.6857 v remap14738/Y (AO21x2_ASAP7_75t_L)
      0.0286    0.7144 v rebuffer1130/Y (BUFx12f_ASAP7_75t_L)
      0.0510    0.7653 v _124883_/Y (OA332x1_ASAP7_75t_L)
      0.0223    0.7877 v _124885_/Y (AND4x1_ASAP7_75t_L)
      0.0160    0.8037 v remap7908/Y (AND3x1_ASAP7_75t_SL)
      0.0096    0.8134 ^ remap7987/Y (NAND2x1_ASAP7_75t_SL)
      0.0156   slack (MET)

No lever after the first was needed. The macros and the bank channels' blockages stay where ``svh_top`` has them,
since no worst path showed their placement as the cause, and the RTL has no change for timing.

Worst paths by class on the final layout
----------------------------------------

``flow/path_classes.tcl`` on ``final.odb`` with its extracted parasitics and the built trees, endpoints under 40 ps:

=====================================  =========  ===========  ===============================================================
class                                  endpoints  worst slack  worst path
=====================================  =========  ===========  ===============================================================
ports                                  700        +11.4 ps     ``out_tready`` to ``g_lane[1].u_lane.read_pointer[2]``
coordinate stepping and bank address   134        +15.2 ps     slot taps to the bilinear stage's ``bottom_upper_6``
SRAM read to taps                      0          over 40 ps
multipliers                            1,093      +15.1 ps     ``stage_gains_b`` to ``u_gain_b`` ``nibble_product_10``
statistics and solver                  306        +15.4 ps     ``u_solver.ring[0][0]`` to ``ring[23][18]``
other                                  457        +11.4 ps     ``u_cmd_in.corners[23]`` to ``g_lane[0].u_lane.top_difference``
=====================================  =========  ===========  ===============================================================

Leakage recovery and the slew limit
-----------------------------------

Leakage recovery swaps SLVT cells with slack to LVT and RVT and swaps back any on a path that falls under the 15 ps
margin. In the first pass it kept the slack (+11.4 ps before and after), but three of the slower drivers broke a
slew limit, and the stage stopped by its own guard::

    leakage: slew, capacitance and fanout violations 0 0 0 before, 3 0 0 after
    leakage: the swaps broke a slew, capacitance or fanout limit

The stage now swaps back the driver of every net whose slew limit is broken, one flavour a round, before it judges
the limits. One round mended all three, and the final layout has none::

    leakage: slew round 1, 3 drivers swapped back, 0 slew violations

The same stage on ``svh_top`` broke no limit and rebuilt release 1.2 to its digests.

Duplication
-----------

A pass of the same flow with ``duplicate_max_registers`` at 0 (a scratch settings file over the level's, in
``build/svh_top_1600_nodup``, not kept) gave:

==========================  =========================  =======================
figure                      with duplication (kept)    without duplication
==========================  =========================  =======================
registers duplicated        3                          0
worst SS setup, repaired    +1.3 ps                    +3.1 ps
worst SS setup, final       +11.4 ps                   +15.1 ps
FF hold, final              +6.1 ps                    +7.1 ps
cells, final                92,535                     92,958
SLVT share, final           6.3%                       6.1%
==========================  =========================  =======================

At 625.0 ps, as at 673.4 ps, duplication shows no measurable gain in the final worst slack: the pass without it
ended 3.7 ps better, which is within the spread that any change of placement brings. The three copies did raise the
placed slack at their own outputs (10.6 to 35.4 ps, 25.6 to 53.3 ps and 28.3 to 31.0 ps at D and QN). The list is
kept, since the specification keeps duplication among the block's targets.

Not checked in this run: the whole sign-off (r34), and the starting utilization, which r32 gives.
