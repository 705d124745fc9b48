Register duplication
====================

The placement of ``svh_top`` copies a flop when its output drives many sinks, or sinks far apart, on a path that
fails or nearly fails. The copy takes the sinks that lie farther from the original. The step runs after the first
global placement and before the scan chains are stitched, so every copy is a scan flop on a chain like any other.
It is ``flow/duplicate.tcl``, sourced by ``flow/place.tcl``, with its settings in the ``duplicate_*`` block of
``flow/settings.tcl``. It writes the list of copied registers to ``build/svh_top/reports/duplication.csv``.

Choice of registers
-------------------

After the first global placement the step estimates parasitics from the placement and times the design at SS with
the scan controls free, as the rest of the placement step does. A scan flop is a candidate when the worst setup
slack of the paths it launches is under the margin and its output net has more than 16 sinks or a wide spread of
sinks. The spread is the half-perimeter of the box around the sink pins. Candidates are taken worst slack first, up
to the bound.

==============================  ========  =================================================================
setting                         value     reason
==============================  ========  =================================================================
``duplicate_slack_margin``      30 ps     Placement is timed with ideal clocks. The clock tree may still
                                          take up to its skew limit (``clock_max_skew``, 30 ps) from any
                                          path, so a path within 30 ps of failing is at risk.
``duplicate_min_fanout``        16        More than 16 sinks.
``duplicate_min_span``          50 um     At 0.173 fF/um, 50 um of wire loads the flop with about 9 fF. That
                                          is as much as 16 inputs of about 0.55 fF, the load of the fan-out
                                          limit above.
``duplicate_max_registers``     64        64 copies of the largest scan flop (SDFHx3, 0.394 um2) add 25 um2,
                                          0.2 % of the 13,558 um2 of standard cells, and 64 flops to the
                                          17,286 of the scan chains. Neither moves utilization or shift time
                                          measurably.
==============================  ========  =================================================================

Two kinds of flop are never copied. A flop whose output net reaches a port keeps its single driver, because the
port budgets are set for it. A flop that takes its D input from a register on the other clock is a synchronizer
stage, and two copies of it could resolve a metastable input differently.

How a register is copied
------------------------

The copy has the original's cell, and each of its inputs (``D``, ``CLK``, ``SE`` and ``SI``) is connected to the
same net as the original's. Its name is the original's with ``_dup1`` appended, for example
``g_lane[0].u_lane.position[89]$_DFFE_PP__dup1``, and its output net is named the same way. The sinks are split into
two groups by 2-means on their pin positions, starting from the two sinks at the ends of the longer side of their
box. Sinks that all stand on one spot are split into two halves of equal count. The group whose centre lies farther
from the original moves to the copy, and the copy is placed at that centre. Parasitics are then estimated again and
every pair is timed. A copy whose pair is more than 1 ps worse at ``D`` and ``QN`` than the register was alone is
taken back: its loads return to the register and the copy is removed before the list is written. Such a copy took
loads far from the register's driver, which lengthened the path into ``D``.

Scan stitching takes each copy by its location like any other scan flop, and its ``SI`` is rewired then. The
incremental global placement, design repair and detailed placement that follow treat the copies as ordinary cells.
The equivalence checks of sign-off match copied registers to the RTL register by name.

The list
--------

==========================  ================================================================================
column                      content
==========================  ================================================================================
``register``                original flop, as named in the placed DEF without escapes
``clone``                   its copy
``reason``                  ``fanout`` (more than 16 sinks) or ``span`` (sinks spread over more than 50 um)
``fanout_before``           sinks of the original before the copy
``fanout_register``         sinks left to the original
``fanout_clone``            sinks of the copy
``span_um``                 half-perimeter of the sinks' box before the copy
``output_slack_before_ps``  worst slack of the paths that the original launches
``output_slack_after_ps``   worst slack of the paths that the original or its copy launches
``slack_before_ps``         worst slack of the paths that start or end at the original
``slack_after_ps``          worst slack of the paths that start or end at the original or its copy
==========================  ================================================================================

The slack after includes the paths into ``D``, because the copy adds a second ``D`` pin to the input net and may
stand far from its driver. ``make check-duplication`` runs ``scripts/check_duplication.py`` on the list and
``build/svh_top/3_place.def``. It fails when the list is missing or empty, when a row lacks its slack before or after,
when a register or its copy is not in the placed DEF, and when the slack after is more than 1 ps worse than before.
``make check-duplication-rejects`` runs the same check on ``tests/cases/duplication/``, a list with one of each fault
in its rows, and passes only when the check fails on each of them.

Copied registers
----------------

The list below is from the flow of commit 841dbac (``make signoff``, eight threads, run r17), the layout of release
1.2 that sign-off passed. It equals the list of release 1.1 (commit 02628af, run r13) row for row, because the step
runs on the same netlist and pins, before the spare cells are added. It is also the ``duplication.csv`` of the hand-off views, and ``scripts/duplication_table.py``
writes the table from it. The slacks are those of the duplication step, in ps, before and after the copy. All 25
copies chosen were kept.

.. list-table::
   :header-rows: 1
   :widths: 52 8 12 14 14

   * - register
     - reason
     - fan-out
     - slack at ``QN``
     - slack at ``D`` and ``QN``
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[15]$_DFFE_PP_``
     - fanout
     - 17 to 8 + 9
     - 12.4 to 54.4
     - 12.4 to 54.4
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_b[181]$_DFFE_PP_``
     - fanout
     - 20 to 3 + 17
     - 14.5 to 33.0
     - 14.5 to 33.0
   * - ``u_solver.u_multiplier.operand_a[10]$_DFFE_PP_``
     - fanout
     - 17 to 8 + 9
     - 14.9 to 62.8
     - 14.9 to 62.8
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_a[149]$_DFFE_PP_``
     - fanout
     - 19 to 10 + 9
     - 17.6 to 36.6
     - 17.6 to 36.6
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[7]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 17.8 to 58.2
     - 17.8 to 58.2
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[4]$_DFFE_PP_``
     - fanout
     - 18 to 9 + 9
     - 20.3 to 64.1
     - 20.3 to 64.1
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_a[153]$_DFFE_PP_``
     - fanout
     - 20 to 9 + 11
     - 20.7 to 43.4
     - 20.7 to 43.4
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[0].sample_9[13]$_DFFE_PP_``
     - fanout
     - 18 to 17 + 1
     - 22.1 to 50.9
     - 22.1 to 50.9
   * - ``u_solver.u_multiplier.operand_a[8]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 22.6 to 70.6
     - 22.6 to 70.6
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_b.g_channel[1].sample_9[1]$_DFFE_PP_``
     - fanout
     - 20 to 9 + 11
     - 23.0 to 65.8
     - 23.0 to 65.8
   * - ``g_lane[0].u_lane.u_datapath.u_bilinear_a.g_channel[2].sample_9[11]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 24.6 to 53.3
     - 24.6 to 53.3
   * - ``g_lane[0].u_lane.u_datapath.stage_gains_b[177]$_DFFE_PP_``
     - fanout
     - 19 to 10 + 9
     - 24.7 to 41.9
     - 24.7 to 41.9
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[3]$_DFFE_PP_``
     - fanout
     - 19 to 7 + 12
     - 25.1 to 62.5
     - 25.1 to 62.5
   * - ``g_lane[0].u_lane.u_datapath.stage_gains_a[149]$_DFFE_PP_``
     - fanout
     - 21 to 9 + 12
     - 25.4 to 46.6
     - 25.4 to 46.6
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[8]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 25.6 to 70.9
     - 25.6 to 70.9
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[1].sample_9[9]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 26.1 to 67.7
     - 26.1 to 28.2
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_b[169]$_DFFE_PP_``
     - fanout
     - 23 to 12 + 11
     - 26.3 to 52.1
     - 26.3 to 52.1
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_a[180]$_DFFE_PP_``
     - fanout
     - 24 to 8 + 16
     - 27.7 to 94.7
     - 27.7 to 94.7
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_b.g_channel[1].sample_9[2]$_DFFE_PP_``
     - fanout
     - 19 to 7 + 12
     - 27.8 to 61.9
     - 27.8 to 61.9
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_b[185]$_DFFE_PP_``
     - fanout
     - 20 to 11 + 9
     - 27.9 to 50.5
     - 27.9 to 50.5
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[0].sample_9[5]$_DFFE_PP_``
     - fanout
     - 17 to 8 + 9
     - 28.5 to 69.2
     - 28.5 to 69.2
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_b.g_channel[1].sample_9[5]$_DFFE_PP_``
     - fanout
     - 17 to 9 + 8
     - 28.6 to 64.3
     - 28.6 to 64.3
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_a[188]$_DFFE_PP_``
     - fanout
     - 24 to 9 + 15
     - 28.8 to 64.7
     - 28.8 to 64.7
   * - ``g_lane[1].u_lane.u_datapath.stage_gains_a[157]$_DFFE_PP_``
     - fanout
     - 19 to 11 + 8
     - 28.9 to 44.5
     - 28.9 to 44.5
   * - ``g_lane[1].u_lane.u_datapath.u_bilinear_a.g_channel[0].sample_9[3]$_DFFE_PP_``
     - fanout
     - 18 to 9 + 9
     - 29.9 to 68.4
     - 29.9 to 68.4

All 25 are at the sample stage of the lanes or in the solver: 13 bilinear sums (``sample_9``), 10 camera gain bits
(``stage_gains_a`` and ``stage_gains_b``), which drive partial products of the gain multipliers, and two operand bits
of the solver's multiplier. Release 1.0 (commit 430d76a, run r10) copied 22 registers of the same kinds and took
two more back; the flow of commit 97ebafc, before the changes of run r09, copied two, and that of commit 85ba2c9
five.

An earlier run of the step, on the placement flow before the bank pins were phased to the tracks and the sample
multiplexers were padded (four threads), chose four registers, among them ``g_lane[0].u_lane.position[89]``. The
rest of this page describes that run.

``position[89]`` is bit 8 of camera B's y position in lane 0, the lowest fraction bit. Besides the position adder
it feeds ``fraction_b_4``, 61 um away. Its copy takes that one far sink, which moves the slack of the pair's worst
path from the launch side to the input side. The two ``sample_9`` registers hold bilinear sums of camera A, and
``stage_gains_b[188]`` holds a gain bit of camera B at the sample stage. All three drive partial products of the gain
multipliers.

Effect on placed timing
-----------------------

These figures come from that earlier placement flow at four threads. Placed timing is read by ``make report-place`` at SS, in functional mode, with the derates of the constraints. The
same flow was also run without the step (its ``source`` line taken out of ``flow/place.tcl``), and the placer's
random seed was set to 2 and 3 instead of the flow's 1, with and without the step. Every run used four threads. The
flow's seed gave the same figures when run again.

========  ======  ===========  ===========  ===========  ===========
seed      copies  WNS without  TNS without  WNS with     TNS with
========  ======  ===========  ===========  ===========  ===========
1 (flow)  4       -14.2 ps     -22.9 ps     -20.9 ps     -33.4 ps
2         5       4.7 ps       0.0 ps       -49.4 ps     -92.9 ps
3         7       -18.7 ps     -18.7 ps     10.6 ps      0.0 ps
========  ======  ===========  ===========  ===========  ===========

The worst path of every run starts and ends away from the copied registers and their copies. Without the step,
the flow's seed ends on ``g_lane[0].u_lane.u_datapath.stage_error[6]`` (tap parity, -14.2 ps) and on a camera-gain
product of lane 1 (-8.7 ps). With it, the worst paths end on ``g_lane[0].u_lane.position[92]`` (the y position step
of camera B, -20.9 ps) and on ``u_stats.write_word[0]`` (-12.5 ps). In the other seeds they end on the
corner-difference registers ``step_change`` of the command setup, on blend products and on the statistics sums.
Over the three seeds WNS spans 23 ps without the step and 60 ps with it, and its mean is 10 ps worse with the step.
That difference lies well inside the spread, so the effect of the step on placed WNS and TNS cannot be told from
placement noise with three seeds. The copies change where the placer goes, and the worst paths follow.

At the end of placement the paths launched by the copied registers and their copies have -0.5 ps or more in every
run, and none of them is among the worst. In the flow's seed their slack moves as follows.

==========================================================  =================  ==============
register (in ``g_lane[...].u_lane``)                        without the step   with the step
==========================================================  =================  ==============
``[0] position[89]``                                        77.7 ps            -0.5 ps
``[1] u_datapath.u_bilinear_a.g_channel[2].sample_9[12]``   55.7 ps            43.7 ps
``[0] u_datapath.u_bilinear_a.g_channel[1].sample_9[10]``   32.0 ps            39.6 ps
``[0] u_datapath.stage_gains_b[188]``                       46.3 ps            80.4 ps
==========================================================  =================  ==============

The incremental placement pulls the copy of ``position[89]`` back beside the original, and design repair then
buffers the wire to its one far sink, so that copy ends up doing a buffer's work. The -0.5 ps of ``position[89]``
is its path through the position adder of the same axis into ``position[92]``, the same adder as the worst path of
that run.

Coordinate register
-------------------

The integer bits of the position registers (bits 14 to 18 of each axis, ``read_x`` and ``read_y`` of a tile slot)
select the bank addresses and pair halves of every tap. In this design they are never chosen. After the first global
placement of the flow's seed each of the 40 drives 1 to 5 sinks over at most 88 um, with 155 to 396 ps of slack,
because each tile slot registers the bank addresses, the pair halves and the bank enables beside its banks one stage
earlier (stage 4). The sample multiplexers are driven by the registered one-hot ``tap_select`` flops. When the step
runs, these 128 flops already drive buffer trees of up to 64 sinks, and each keeps at least 221 ps of slack. The
one coordinate bit that is copied is the fraction bit ``position[89]``, for the spread of its sinks and not for the
banks. It was chosen in two of the three seeds. Its copy helped its own launch path in seed 3 (24.5 ps without the
step, 92.2 ps with it) but not in seed 1.

One-lane derivative
-------------------

The derivative runs the same step with the same settings after its first global placement (run r28's fourth pass,
the layout of release 1.3). It chose 13 registers and kept 12 copies; the one taken back (``sample_9[13]`` of
``u_bilinear_a.g_channel[2]``) would have left a path through it at -82.9 ps.
``duplication.csv`` of the derivative's views lists them, and ``make LEVEL=svh_one_lane check-duplication`` holds
each to no worse slack after the step. The slacks are those of the placed design at SS, through the register:

=====================================================  ======  =============  =======  ============  ===========
register (in ``u_block.g_lane[0].u_lane``)             reason  fan-out after  span     slack before  slack after
=====================================================  ======  =============  =======  ============  ===========
``sums[39]``                                           span    1 and 2        54.4 um  6.0 ps        110.2 ps
``u_datapath.stage_gains_b[188]``                      fanout  9 and 13       12.9 um  8.6 ps        55.0 ps
``u_datapath.u_bilinear_a.g_channel[0].sample_9[7]``   fanout  9 and 9        16.0 um  20.4 ps       51.5 ps
``u_datapath.stage_gains_a[164]``                      fanout  11 and 11      12.3 um  25.0 ps       64.1 ps
``u_datapath.u_bilinear_b.g_channel[2].sample_9[3]``   fanout  9 and 8        6.1 um   25.1 ps       62.7 ps
``u_datapath.stage_gains_a[182]``                      fanout  14 and 13      10.9 um  25.2 ps       40.6 ps
``u_datapath.stage_gains_b[168]``                      fanout  9 and 13       8.1 um   25.9 ps       72.5 ps
``u_datapath.u_bilinear_a.g_channel[2].sample_9[11]``  fanout  8 and 9        12.4 um  26.9 ps       57.1 ps
``u_datapath.u_bilinear_a.g_channel[0].sample_9[16]``  fanout  17 and 1       54.2 um  27.1 ps       51.8 ps
``u_datapath.u_bilinear_a.g_channel[2].sample_9[16]``  fanout  17 and 1       48.1 um  27.5 ps       60.2 ps
``u_datapath.stage_gains_b[160]``                      fanout  10 and 12      7.0 um   29.6 ps       78.2 ps
``u_datapath.u_bilinear_b.g_channel[2].sample_9[2]``   fanout  10 and 8       6.9 um   29.7 ps       56.9 ps
=====================================================  ======  =============  =======  ============  ===========

As in the block, every copy is in the lane's datapath: the products' sample registers and the stage gains that
feed the gain multipliers, and one statistics sum whose sinks span 54 um.
