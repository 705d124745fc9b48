r16: rebuild of release 1.1 from its own commit
================================================

``make release-layout RELEASE=1.1`` built the layout of commit 02628af again in a clean worktree of that commit
(``build/release_1.1``, eight threads, 556 s of flow from synthesis to GDS). Sign-off then judged the rebuilt
``1_synth.v``, ``final.def`` and ``final.gds`` with a copy of the sign-off configuration of 02628af whose files point
at them. The rtl check ran alone (``--only rtl``, run folder ``build/rtl11/rtl``, 1,126 s), and after it slack,
size, placement, power, ir, clocks and electrical (``build/rtl11/main``, 2,718 s). These runs and the diagnosis run
below used four cores of signoff 1.6d on a machine shared with other flow and sign-off jobs. Every check passed.

Figures
-------

Every figure that both runs measure is equal to r13 at the precision of ``runs/signoff.csv``, and the worst paths
have the same start and end points. The one difference is the number of compare points that the rtl check left to
random simulation.

======================================  ======================  ======================
figure                                  r13                     r16 (rebuild)
======================================  ======================  ======================
setup slack, func, SS                   +10.57 ps               +10.57 ps
hold slack, func, SS                    +14.9 ps                +14.94 ps
setup slack, func, FF                   +146.4 ps               +146.38 ps
hold slack, func, FF                    +5.677 ps               +5.677 ps
setup slack, shift, SS                  +376.9 ps               +376.87 ps
hold slack, shift, FF                   +5.7 ps                 +5.677 ps
power on the workload                   75.9372 mW              75.9372 mW
macro power                             52.25 mW                52.25 mW
static IR drop, VSS                     1.29%, 9.0 mV           1.286%, 9.0 mV
port skew (sign-off, SS)                15.8 ps                 15.79 ps
clock latency (mean, SS)                299.4 ps                299.38 ps
synthesized cells                       78,123                  78,123
placed cells                            88,764                  88,764
cell area                               14,609 um2              14,609 um2
die and core area                       32,401.9, 31,607.7 um2  32,401.9, 31,607.7 um2
SLVT share                              3.6%                    3.6% (3,172 of 88,764)
rtl compare points on random            2,331                   121
======================================  ======================  ======================

The rebuild also gives setup +103.5 ps and hold +9.8 ps at TT in both modes, which the r13 record does not list.
Wire length, timed and excepted endpoints and the exception count of ``runs/signoff.csv`` come from checks that
these runs left out, and were not compared.

Random points of the rtl check
------------------------------

The rtl check builds one miter of the final netlist and the RTL and proves it in ABC in two budgets of conflicts.
The first, ``&fraig -x -C 100; &sat -a -z -C 100``, runs in many short calls and left 2,245 of the miter's outputs
open on this netlist. The second, with ``-C 3000`` on the rest (``abc.aig``, 205,507 AND gates), took 317 s on one
core and left 35 open. The report::

    PASS  rtl          7 of 7 items passed, 1126 s
            note: not a full proof: 121 of 54793 compare points rest on 20000 random cycles
    registers | 17316 of 17437 registers' next states proved equal to the RTL
    random    | 0 differences from the RTL in 64 random runs of 20000 cycles

By count, the 121 points are the 35 outputs that the second call left and 86 registers besides. r13's 2,331 are
the same 86 plus the 2,245 that the first call leaves, so in r13 the second call decided nothing, although it runs
the same command on the same netlist. A third run with ``patience = 1`` in a private copy of the configuration
(``build/rtl11/rtl_patience1``, 1,122 s) showed why. Its second ABC call was stopped 2 minutes after it started,
before it wrote ``abc.rest.aig`` or a line of ``abc.log``, and the check passed with r13's figure::

    PASS  rtl          7 of 7 items passed, 1122 s
            note: not a full proof: 2331 of 54793 compare points rest on 20000 random cycles

Its points by unit are those of r13 (gains 962, bilinear 607, blend and rounding 580, solver 76, window positions
64, statistics 16, ring registers 16, fill input 10), and they include all 121 of r16. The check prints no note when
the call is stopped. The call's limit scales with ``patience``, so at ``patience = 3`` it is about 6 minutes, and
the call needed 311 s of one core here. r13 ran the whole sign-off at eight threads on the earlier machine beside a
CI run, which most likely took the call over its limit, and r14 repeated it on that machine.

===============================  =====  =========  ===================================================
unit                             r13    r16        registers of r16
===============================  =====  =========  ===================================================
gains                            962    0
bilinear                         607    8          ``lower_8``, ``top_lower_6``, ``bottom_lower_6``
blend and rounding               580    17         ``part_b_13``, ``part_c_13``, ``part_a_13[40]``
solver multiplier                76     0
lane window positions            64     64         ``column_step[3:0]``, ``row_start[3:0]``
statistics                       16     16         ``u_decode.syndrome``, ``word_parity``,
                                                   ``write_word[127:120]``
ring registers                   16     16         ``u_regs.ack_data``, ``u_ring.answer_data``
fill input                       10     0
total                            2,331  121
===============================  =====  =========  ===================================================

By kind, the 121 points of r16 are:

* 50 registers whose data input synthesis tied low, because the RTL can load them only with zeros:
  ``column_step[3:0]`` of every lane, camera and axis (32), bit 40 of every blend's ``part_a_13``, which the sum
  of three rows can't reach (6), and bits 26, 28, 29 and 31 of each channel's ``u_regs.ack_data``, which every
  register address reads as zero (12). The layout's tie repair gave 49 of them a tie cell of their own, named after
  the register.
* 36 registers that load from those: ``row_start[3:0]`` (32) and bits 26, 28, 29 and 31 of ``u_ring.answer_data``.
* 19 adder registers of the blend and bilinear stages, and 16 parity registers of the statistics unit's SEC-DED
  code, which the second call left open at 3,000 conflicts.

The one other register with a tied input, ``u_solver.estimate[15]`` (tied high), is proved. None of the points is a
register copy of the duplication step, and clocks and resets are proved for all 17,317 registers. The RTL behind
these 86 points is that of release 1.0, so they are most likely among the 112 of r10. Removing them needs an RTL
change, which this rebuild does not make.

Fix
---

The 2,210 points that r13 left and this run proved need no change to the netlist or the flow, only the time that
the second ABC call needs. Raising ``patience`` from 3 to 6 in the sign-off configuration gives that call about 12
minutes, and slows no check that finishes. A whole sign-off of a release should also not share the machine with a
CI run. The ``patience = 1`` run only shows the cause and is no fix.

Not checked
-----------

The sign-off version of r13 is not recorded, and its run folder is gone. The limit of about 2 minutes a unit of
patience is read from the stopped call, not from a message. The checks that these runs left out (bench, coverage,
mutants, gatesim, equiv, structure, crossings, routing, drc, lvs and the timing group besides slack) were not run on
the rebuild.
