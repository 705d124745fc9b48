r13 and r14: release 1.1 from a clean checkout
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 02628af, with an empty home and an
empty build folder (run r13, 62 minutes): the flow from synthesis through the ECO stage and leakage recovery, the
GDS, the hand-off views and their check, ``make check-route``, ``make memory-clock``, then ``signoff run
signoff/svh_top.toml --record`` and the project's own checks. Verdict **SIGNOFF PASS**: 28 checks passed, 6 did not
apply (no frozen start, no antenna rules in the kit, no committed views, no hardened sub-block, no planted fault,
and the record, which was written rather than compared). Every own check passed on the same build. The report's
last lines::

    PASS  power        4 of 4 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 1775 s
    PASS  ir           2 of 2 items passed, 2034 s
    PASS  clocks       16 of 16 items passed, 2788 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS svh_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The commits after 02628af change documents, run records and ``scripts/drc_windows.py``, which reads DRC runs
only, so a build of a later commit gives the same layout.

Figures
-------

======================================  ==============  ==============
figure                                  r10 (1.0)       r13 (1.1)
======================================  ==============  ==============
power on the workload                   199.6 mW        75.9 mW
setup slack, func, SS                   +22.4 ps        +10.6 ps
hold slack, func, FF                    +6.1 ps         +5.7 ps
hold slack, func, SS                    +14.3 ps        +14.9 ps
setup slack, shift, SS                  +396.0 ps       +376.9 ps
hold slack, shift, FF                   +6.1 ps         +5.7 ps
static IR drop (worst rail)             1.64% (VSS)     1.29% (VSS, 9.0 mV)
port skew (sign-off, SS)                13.1 ps         15.8 ps
clock latency (mean, SS)                267.7 ps        299.4 ps
DRC markers judged                      0               0
synthesized cells                       77,924          78,123
placed cells                            89,296          88,764
SLVT share                              16.1%           3.6%
coverage, lines / branches              99.7% / 99.1%   99.7% / 99.1%
mutants, all / control                  29/30, 19/20    29/30, 19/20
rtl compare points on random            112             2,331
======================================  ==============  ==============

Setup at SS has less slack than at 1.0. The worst path is the one that has bound since r09, from ``out_tready`` to
``head_word`` of lane 0 (+10.6 ps). The flow reached +13.5 ps on it after the ECO stage, and leakage recovery, which
keeps 15 ps on every path that it touches, left it alone. The other figures of the table moved by the gating and the
new tree. The rtl check left 2,331 compare points to random simulation, against 112 in r10 (``rtl/points.txt``). Of
them, 2,149 lie in the pixel datapaths (blend and rounding 580, gains 962, bilinear 607) and 64 in the lanes' window
positions, whose RTL did not change; the rest are in the solver's multiplier (76), the statistics unit (16), the ring
registers (16) and the fill input (10). The release run r14 on the same build left the same 2,331 points. Run r16
later traced the extra points to the time-out of the check's last proof call (see that record). All 64 random runs of 20,000 cycles found no difference in either
run.

Power
-----

Sign-off's power check, by group and by unit (``scripts/power_table.py`` on r10's table, taken again on a clean
build of 6df8162 with ``--only power`` since r10's folder is gone, and on r13's). The macros' row carries their
leakage and the fixed 2.0 and 2.5 mW a macro of the limits; the leakage row is that of the standard cells at TT.

=============  =====  =====
group (mW)     1.0    1.1
=============  =====  =====
macro          175.1  52.3
clock          8.5    8.3
sequential     9.5    9.3
combinational  6.3    5.9
leakage        0.2    0.1
total          199.6  75.9
=============  =====  =====

==================  =====  =====
unit (mW)           1.0    1.1
==================  =====  =====
lane 0 tile slots   81.1   23.3
lane 1 tile slots   81.2   23.9
statistics          13.4   5.7
lane 0 datapath     2.6    2.6
lane 1 datapath     2.6    2.6
fill input          1.0    1.0
gain solver         0.8    0.8
registers           0.6    0.6
lane 0 control      0.4    0.4
lane 1 control      0.4    0.4
command input       0.3    0.3
output merge        0.1    0.1
top and clock tree  14.9   14.1
==================  =====  =====

The total is 75.9 mW, under the aim of 120 mW. Of the 52.3 mW in the macros, 37.0 mW are the fixed shares of the
limits, 2.3 mW the views' leakage and 12.9 mW clock-pin energy at the workload's duty.

Duty check
~~~~~~~~~~

``make macro-duty`` (the workload with the gate checks bound in, 13,113 core edges, the same window as sign-off's
power simulation) counted the accesses of every clock pin. The memory views predict 3.995 mW a clock pin times its
duty, plus 0.129 mW of leakage and the fixed 2.0 or 2.5 mW a macro. Sign-off's instance table agrees with that
within 0.35% for every macro and 0.1% in total (52.18 mW predicted, 52.25 mW measured).

================================  ================  ================  =============  =============
macros                            ``rclk`` duty     ``wclk`` duty     predicted      sign-off
================================  ================  ================  =============  =============
lane 0, slot 0, each bank         0.204 to 0.205    0.013             3.00 mW        3.00 mW
lane 0, slot 1, each bank         0.146 to 0.148    0.011             2.76 mW        2.76 to 2.77
lane 1, slot 0, each bank         0.205             0.043             3.12 mW        3.12 to 3.13
lane 1, slot 1, each bank         0.131 to 0.132    0.029             2.77 mW        2.77 to 2.78
statistics memory 0               ``clk`` 0.060                       2.87 mW        2.87 mW
statistics memory 1               ``clk`` 0.021                       2.71 mW        2.71 mW
================================  ================  ================  =============  =============

The memory views charge clock energy on every edge of a clock pin, whatever the macro does in that cycle, so
gating the clock removes all of it in the views. A real memory spends part of that energy only on an access and
has clock-tree energy of its own inside, so its saving would be smaller than this estimate.

Standard cells
~~~~~~~~~~~~~~

Leakage recovery (``6_leakage``, 62 s) moved 8,720 of the 11,511 SLVT cells off the clock network to LVT (5,124) or
RVT (3,596), and left the 381 SLVT cells that drive a clock alone. Setup at SS stayed at +13.5 ps, hold at FF went
from +5.4 to +6.1 ps, and no slew, capacitance or fanout limit broke. From the stage's log:

=======================================  ==========  ==========
standard-cell leakage                    before      after
=======================================  ==========  ==========
TT                                       0.173 mW    0.091 mW
SS                                       1.218 mW    0.739 mW
SLVT share of cells                      13.4%       3.6%
=======================================  ==========  ==========

``scripts/clock_gate_report.py`` on r13's synthesized netlist and power activity: 16,543 of 17,292 registers
(95.7%) sit behind 2,801 clock gates, enabled 18.6% of cycles on average. 54 gates with 321 registers
(``out_tdata`` and the fill beat) are enabled in over 90% of cycles, and 749 registers have no gate (0.99 mW in
all, most of them ``u_regs`` and the 100 MHz ring). Gating the free registers could save at most about 1 mW
(1.3%), and removing the always-on gates 0.27 mW, so neither was done. All 34 macro clock pins are gated, with
duties of 1.1% to 20.5%.

Memory clocks
-------------

``make memory-clock`` on the final layout: each macro clock pin arrives at SS between 0.3 ps before and 13.6 ps
after the mean clock arrival of the registers that drive its macro (pins at 317 to 329 ps). The gate enables have
at least 115.9 ps of setup slack at SS and 88.9 ps of hold slack at FF. In sign-off's timing the closest enable
paths end at the write gates of lane 1's slot 1, from ``u_fill_in.fill_slot`` (+125.7 ps at SS). The flow sized
the gates to ICGx4 before the tree, and the tree builder took them to ICGx8DC. In the final DEF every gate stands
next to its pin, at most 1.3 um from the macro's edge and 1.2 um from the pin's height.

Worst paths
-----------

From sign-off's items (``build/signoff/full/timing/MODE/CORNER``):

=====  ======  =====  ==================================================  ========================================  ========
mode   corner  check  start                                               end                                       slack
=====  ======  =====  ==================================================  ========================================  ========
func   SS      setup  ``out_tready`` (port)                               ``g_lane[0].u_lane.head_word[7]``         +10.6 ps
func   SS      hold   ``scan_in[4]`` (port)                               ``quotient_16[2]`` of lane 0's round and  +14.9 ps
                                                                          clamp, scan input
func   FF      hold   ``taps[32]`` of lane 1's slot 1                     ``taps[3]`` of the same slot, scan input  +5.7 ps
func   FF      setup  ``cmd_tlast`` (port)                                ``u_cmd_in.cmd_tready``                   +146.4 ps
shift  SS      setup  ``u_ring.req_address[6]``                           ``u_regs.access_address[6]``              +376.9 ps
shift  FF      hold   ``taps[32]`` of lane 1's slot 1                     ``taps[3]`` of the same slot, scan input  +5.7 ps
=====  ======  =====  ==================================================  ========================================  ========

Own checks of the same build
----------------------------

============================  =====================================================================
check                         result
============================  =====================================================================
``make check-port-clock``     cmd_ 16.3, fill_ 10.5, out_ 16.3, ring_ 3.7 ps against 30 ps
``make check-views``          PASS, 22,823 checks on the views of 02628af
``make check-scan``           16 chains, 17,311 scan flops, every bit shifted through
``make check-latency``        22 to 22 cycles
``make check-slvt``           3.6% against 35%
``make check-equivalence``    final netlist equal to the RTL (75 s)
``make check-duplication``    25 registers, none worse after its copy
``make macro-duty``           window equal to sign-off's, 52.18 mW predicted
reset, connectivity, floorplan  pass
============================  =====================================================================

Inputs of the power figure
--------------------------

The workload run, its plusargs, its inputs and the power settings are those of release 1.0. Digests (first 16 hex
digits of SHA-256) at 6df8162 and at 02628af:

==================================  ================  ================
input                               6df8162           02628af
==================================  ================  ================
``tb/svh_tb.sv``                    bbfc80067af30099  bbfc80067af30099
``tb/svh_memory_faults.sv``         63fd8b803f8883bd  63fd8b803f8883bd
``tb/svh_reset_tb.sv``              8b662d4727c50067  8b662d4727c50067
``tb/svh_scan_tb.sv``               24fc250cbe652e1b  24fc250cbe652e1b
bench plusargs of ``design.json``   2fba5350eef6c9cf  2fba5350eef6c9cf
``tests/cases/workload`` (tree)     f18b62faabdc1579  f18b62faabdc1579
``[power]`` of the limits           c4e6fc0724a6ff0a  c4e6fc0724a6ff0a
==================================  ================  ================

``signoff lock`` passes: the testbench equals the locked copy.

Release run r14
---------------

``signoff run signoff/svh_top.toml --release`` on the build of r13 (same checkout, 02628af with the recorded
``runs/signoff.csv``): **SIGNOFF PASS** with the release bars, 29 checks passed (frozen, antenna, rebuilt, levels
and faults do not apply). The record check found every figure of r13 again (20 of 20 items). At a release only the
design's own bench counts for mutants and coverage::

    PASS  mutants      all 90.0% (27 of 30, bar 85%), control 95.0% (19 of 20, bar 70%)
    PASS  coverage     lines 99.7%, branches 99.1% (bar 90%)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS svh_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design's bench alone misses two mutants more than all benches together. Mutant 17 inverts the test enable of
one tile bank's write gate, so that bank's write clock runs in every cycle: only power changes, no port can show it,
and the gate checks catch it in ``tail_alias``. Mutant 30 changes a saturation constant of the statistics update,
which only the SEC-DED fault run reaches. The two survivors of all benches (``svh_lane.sv:148`` and
``svh_gain_solver.sv:684``) are those of release 1.0, explained in ``doc/verification.rst``. At 1.0 the design's
bench alone caught 28 of 30.
