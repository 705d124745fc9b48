Release notes
=============

Releases 1.5, 1.6 and 1.7
-------------------------

Releases 1.5 (``svh_top``), 1.6 (``svh_one_lane``) and 1.7 (``svh_top_1600``) mend the command port of all three
macros. Each is a new set of masks with its own base-layer release in ``REVISION``, and each keeps the ports, pins,
outline, floorplan and macros of the release that it follows (1.2.1, 1.3 and 1.4). The main line now holds release
1.5, and the levels apply their own patches to it. Releases 1.5 and 1.6 are the layouts that commit 84b32e7 builds
at eight threads, and release 1.7 the one that commit 0b5f2c3 builds, to the digests in ``releases/``.

Change
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - A beat 4 that waits without ``cmd_tlast`` raises ``cmd_tready`` for the next cycle, so it is taken one cycle
       after it appears, whatever its header names (``rtl/svh_cmd_in.sv``). The command is discarded and counted in
       ``FRAMING`` as before.
     - Up to release 1.4 such a beat waited for the packet, frame, issue and clearing conditions of a header that is
       dropped. Where the header named a fill packet that the fetch engine never sends, the command port stopped for
       good, with every later command of both lanes behind it.
   * - ``REVISION`` is part of the main line's RTL and reads 0x0000_1500 on ``svh_top``, 0x0000_1600 on
       ``svh_one_lane`` and 0x0000_1700 on ``svh_top_1600``.
     - Each macro is a new base layer, so software can tell the mended macros from the earlier releases.
   * - The ``errors`` run sends a mis-framed command whose header names a fill packet that its slot never completes,
       and the bench checks that every beat 4 without ``cmd_tlast`` is taken within 4 cycles.
     - On the earlier RTL the run fails at that check, and the port then stops until the watchdog ends the run.
   * - The speed grade's shift-mode hold repair aims at 12 ps.
     - The views timed ``core_rst_n`` 1.0 ps short of its shift and capture hold budgets at FF after a repair to 5
       ps.

Every other register and port keeps its behaviour, cycle for cycle. The workload run gives the same cycles as
before (2.3323 Gpixel/s on ``svh_top``).

Sign-off
~~~~~~~~

Run r37 signed off each configuration with ``signoff run signoff/NAME.toml --record``, each with its own ``--out``,
one after the other on the builds of the release commits (``runs/r37_command_port_releases.rst``):

=============================  ==========================================================================
configuration                  verdict
=============================  ==========================================================================
``svh_top`` (1.5)              **SIGNOFF PASS**, 30 passed, ``frozen`` 4 of 4, ``faults`` 3 of 3
``svh_one_lane`` (1.6)         **SIGNOFF PASS**, 29 passed, ``faults`` 4 of 4
``svh_top_1600`` (1.7)         **SIGNOFF PASS**, 30 passed, ``frozen`` 4 of 4, ``faults`` 3 of 3
=============================  ==========================================================================

The same builds then passed the release bars (``signoff run signoff/NAME.toml --release``), in which nothing may be
open and only the design's bench counts for mutants: **SIGNOFF PASS** with 31 checks passed on ``svh_top``, 30 on
``svh_one_lane`` and 31 on ``svh_top_1600``, ``record`` 20 of 20 on each. By the bench alone the mutant check caught 27
of 30 and 19 of 20 on ``svh_top``, 26 of 30 and 18 of 20 on ``svh_one_lane`` and 27 of 30 and 18 of 20 on ``svh_top_1600``.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure (run r37)
     - ``svh_top``
     - ``svh_one_lane``
     - ``svh_top_1600``
   * - setup slack, func, SS
     - +14.9 ps
     - +18.2 ps
     - +13.3 ps at 625.0 ps
   * - hold slack, func, FF
     - +5.9 ps
     - +7.3 ps
     - +7.6 ps
   * - setup and hold, shift and capture
     - +371.3 ps, +5.9 ps
     - +414.1 ps, +7.3 ps
     - +325.2 ps, +6.3 ps
   * - ``cmd_tlast`` into the ``cmd_tready`` register, SS (``make port-paths``)
     - +15.6 ps
     - +33.4 ps
     - +15.3 ps
   * - power on the workload (estimate)
     - 76.10 mW
     - 45.83 mW
     - 78.85 mW
   * - static IR drop
     - 1.20%
     - 1.05%
     - 1.42%
   * - synthesized and placed cells
     - 78,174 and 90,402
     - 47,677 synthesized, 55,006 placed (ceiling 96,000)
     - 79,510 synthesized, 93,319 placed (ceiling 160,000)
   * - SLVT share
     - 4.2%
     - 4.0%
     - 6.5%
   * - throughput, workload
     - 2.3323 Gpixel/s
     - 1.4448 Gpixel/s (goal 1.0)
     - 2.5129 Gpixel/s (goal 2.5)
   * - first pixel
     - 22 and 22 cycles
     - 22 and 22 cycles
     - 22 and 22 cycles
   * - mutants, all / control
     - 29 of 30, 19 of 20
     - 28 and 18
     - 29 and 18
   * - coverage, lines / branches
     - 99.7% / 99.1%
     - 99.5% and 99.0%
     - 99.7% and 99.1%
   * - ``rtl`` compare points on random cycles
     - 129 of 54,775
     - 87 of 34,369
     - 131 of 54,742
   * - duplicated registers
     - 19
     - 9
     - 8 registers

The ``framing_wait`` fault of each configuration fails the ``errors`` run with ``beat 4 without cmd_tlast not
taken within 4 cycles``. On ``svh_top`` the ``REVISION`` faults fail ``ring`` (``got 00000500`` and ``got
00000000``, ``expected 00001500``).

Views
~~~~~

``make views check-views``, with ``LEVEL=svh_one_lane`` and ``LEVEL=svh_top_1600``, writes each macro's views to
its build folder and passes 41,479, 37,079 and 41,468 checks. Every spare is free: 960 spare and tie cells in
48 groups on ``svh_top`` and ``svh_top_1600``, and 620 in 31 groups on ``svh_one_lane``.

Building
~~~~~~~~

``make final views`` builds release 1.5 on the main line, and ``make LEVEL=svh_one_lane final views`` and ``make
LEVEL=svh_top_1600 final views`` the other two. ``make release-layout RELEASE=1.5`` (and ``1.6``, ``1.7``) rebuilds a
release from its commit in a clean worktree to its digests. The ECO of release 1.2.1 stays in ``eco/1.2.1/`` and runs
at commit 1362230, whose main line is release 1.2.

Open
~~~~

* The DRC deck judged its draw of 69 of 345 on ``svh_top`` and ``svh_top_1600`` and 46 of 228 on ``svh_one_lane`` windows on each layout, and the windows outside the draw are not
  judged.
* ``make signoff`` with the three configurations has not run end to end from one clean checkout.
* The SRAMs have typical views only, so power, IR drop and every timing figure on a path through them are
  estimates.
* Releases 1.0 to 1.4 keep the defect of the command port (integration notes, Mis-framed commands on earlier
  releases).

Release 1.4
-----------

Release 1.4 is ``svh_top_1600``, the 1.6 GHz speed grade: the two-lane block at a ``core_clk`` of 625.0 ps, for a chip
that clocks the block from a 1.6 GHz clock that it already has. It takes the place of ``svh_top`` with the same ports,
pins, pin order, outline and 18 macros under a cell name of its own, so a chip library can hold both grades. It
carries every RTL change of release 1.2.1 and is a new set of masks. Its layout is the one that commit
55899b0 builds with ``make LEVEL=svh_top_1600 final`` at eight threads, to the digests of
``releases/1.4.digests``. ``svh_top`` and ``svh_one_lane`` are unchanged: the main line still builds release 1.2,
``eco/1.2.1`` release 1.2.1 and ``levels/svh_one_lane`` release 1.3, each to its digests.

What differs from svh_top
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Top ``svh_top_1600``, a wrapper with the ports of ``svh_top`` at two lanes (``rtl/svh_top_1600.sv``, block
       instance ``u_block``).
     - A cell name of its own lets a chip library hold both grades, while the chip connects either the same way.
   * - ``core_clk`` at 625.0 ps (1.6 GHz) in functional mode, with the scan ports' functional budget (312.5 ps),
       the reset pin's maximum delay and the skew bound of the crossings (625.0 ps) derived from it.
     - The chip has a 1.6 GHz clock. The level's ``CORE_PERIOD`` is written onto the one ``set core_period`` line
       of each mode's constraints in the copy, so ``svh_top``'s constraints keep their period and digests.
   * - ``REVISION`` reads 0x0000_1400.
     - Base-layer release 1.4, metal revision 0. ``CONTROL`` reads 0x6 after reset, as on ``svh_top``.
   * - The bench names ``svh_top_1600`` as the instance under test (``levels/svh_top_1600/bench.patch``).
     - The RTL runs then pass through the wrapper, and the gate-level runs find the netlist's top (design review,
       S4).
   * - Its own cases in ``backpressure``, ``frames`` and ``lane_disabled`` (``levels/svh_top_1600/case_generator.patch``
       and ``generated_cases.patch``); the workload run is unchanged.
     - With the block's cases the bench alone caught 25 of 30 mutants of the speed grade's draw, under the 85% that
       binds at a release; with its own it catches 27 of 30 and 18 of 20 in control (verification plan, Speed
       grade).
   * - Cell flavours and sizes of the repaired layout: SLVT 6.3% of 92,535 cells, against 3.3% on ``svh_top``.
     - The flow's repair closed every path class at 625.0 ps with no change of RTL, floorplan or macro
       placement (runs r32 and r33).
   * - Leakage recovery swaps back the driver of every net whose slew limit its swaps broke, before it judges the
       limits.
     - On the speed grade three slower drivers broke a slew limit and stopped the stage (run r33). The step
       changes nothing on ``svh_top``, whose release 1.2 still matches its digests.

The port budgets stay 340 ps on ``cmd_`` and ``fill_``, 270 ps on ``out_`` and 4 ns on ``ring_``, so the time inside
the block shrinks to 265 ps and 335 ps (specification, Speed grade). Every change to a file that ``svh_top``'s build
reads is a patch in ``levels/svh_top_1600/``, applied after release 1.2.1's patches to a copy of the tree.

Sign-off
~~~~~~~~

**SIGNOFF PASS** ``svh_top_1600`` with the release bars, 31 passed (run r35,
``runs/r35_speed_grade_release.rst``). The whole sign-off of run r34 had passed every check but ``frozen``, which
passed 4 of 4 once its start was written under the speed grade's cell name (``runs/r34_speed_grade_signoff.rst``).

Run t1600_slack (``signoff run signoff/svh_top_1600.toml --only slack,electrical -j 4`` on the layout of r33)
passed 54 of 54 slack items and 19 of 19 electrical items. Run fn1600 passed ``lock``, ``design`` and ``bench``,
and each deliberate fault fails the bench: ``revision_value`` (``REVISION`` 0x0000_1201) fails ``ring``, and
``port_map`` (``cmd_tlast`` and ``fill_tlast`` swapped in the wrapper) fails all 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 32 26 14 28

   * - figure
     - ``svh_top_1600``
     - run
     - ``svh_top``, release 1.2.1 (r24)
   * - setup slack, func, SS
     - +15.3 ps at 625.0 ps
     - t1600_slack
     - +15.1 ps at 673.4 ps
   * - ``out_tready`` to the head word, SS
     - +15.6 ps
     - t1600_slack
     -
   * - hold slack, func, FF
     - +6.5 ps
     - t1600_slack
     - +7.8 ps
   * - setup and hold, shift
     - +346.6 ps, +6.5 ps
     - r34
     - +352.2 ps, +5.8 ps
   * - setup and hold, capture
     - +346.6 ps, +6.5 ps
     - r34
     - +352.2 ps, +5.8 ps
   * - power on the workload
     - 78.91 mW (estimate)
     - r34
     - 75.90 mW (estimate)
   * - static IR drop
     - 1.24%
     - r34
     - 1.12%
   * - SLVT share
     - 6.3%
     - r33
     - 3.3%
   * - synthesized and placed cells
     - 79,621 and 92,535
     - r32, r33
     - 78,558 and 91,020
   * - utilization at the floorplan
     - 66.2%
     - ``check-floorplan``
     - 65.9%
   * - sustained throughput, workload
     - 2.5129 Gpixel/s (goal 2.5)
     - fn1600
     - 2.33 Gpixel/s (goal 2.0)
   * - first pixel
     - 22 and 22 cycles
     - fn1600
     - 22 and 22 cycles
   * - mutants, all / control
     - 27 of 30 and 18 of 20 by the bench alone, 29 of 30 and 18 of 20 with the fault and gate benches (run mut1600_1)
     - r34
     - 29/30, 19/20
   * - coverage, lines / branches
     - 99.7% / 99.1%
     - fn1600
     - 99.7% / 99.1%
   * - duplicated registers
     - 3
     - r32, ``check-duplication``
     - 25

Views
~~~~~

``make LEVEL=svh_top_1600 views check-views`` writes the views to ``build/svh_top_1600/views`` under the speed
grade's name: GDS, LEF, Liberty at SS, TT and FF in each mode, netlist with SPEF, the SDC of each mode, the
duplication list, the scan description, the spare table and the manifest. The timing models and constraints carry
the 625.0 ps period. They passed 41,463 checks, and the spare table lists 960 spare and tie cells in 48 groups, as on
``svh_top``.

Building
~~~~~~~~

``make LEVEL=svh_top_1600 final views`` applies release 1.2.1's patches and those of ``levels/svh_top_1600/`` to a
copy of the tree in ``build/svh_top_1600/src``, writes the level's period into the copy's constraints
(``scripts/level_period.py``), synthesizes with the wrapper as top, and runs the main line's flow with the level's
settings (``flow/svh_top_1600.tcl``). The flow takes about 6.3 minutes at eight threads. ``make release-layout
RELEASE=1.4`` rebuilds the layout from commit 55899b0 in a clean worktree to ``releases/1.4.digests``, so
that a later metal-only fix starts from the released layout. ``signoff/svh_top_1600.toml`` signs it off, with its
``frozen`` table holding ports, pins, pin order and outline to release 1.2's final layout as the main line builds
it.

Open
~~~~

* The ``rtl`` check leaves 125 of 54,727 compare points to random cycles (r34).
* The DRC deck judged its draw of 69 of the die's 345 windows and found them clean (r34). No other draw was run
  on the speed grade's layout.
* By the bench alone, three mutants survive in all and two in control. Their reasons are in
  ``doc/verification.rst`` (Speed grade).
* The catch of mutant 106 depends on the timing of the ``frames`` run, so a change of the pipeline's timing can lose
  it.
* Sign-off's ``frozen`` check reads its start under the configuration's top, so the start is release 1.2's final
  DEF with only its design statement renamed to ``svh_top_1600`` (``make LEVEL=svh_top_1600 frozen-start``).
* ``make signoff`` with all four configurations has not run end to end from one clean checkout. The speed grade
  was signed off on its build in the working folder (r34 and r35), and the other three configurations' last
  ``make signoff`` is r30.

* The SRAMs have typical views only, so the power and every timing figure on a path through them are estimates.
* The DRC deck of sign-off judges a draw of the die's windows, so windows outside the draw are not judged.
* Duplication shows no measurable gain at 625.0 ps, as at 673.4 ps: a pass without it ended at +15.1 ps against
  +11.4 ps with it (run r33). The three copies are kept, since the duplication list is among the targets.

Release 1.3
-----------

Release 1.3 is ``svh_one_lane``, the one-lane derivative: a second hard macro of the design at ``LANES = 1``, with
one lane (two camera slots, eight tile banks), the command, fill and output units, the statistics unit with both
statistics memories, the gain solver and the ring node, for a chip that shows two of the four views. It has exactly
the ports of ``svh_top``, carries every RTL change of release 1.2.1, and is a new set of masks on an outline of its
own. Its layout is the one that commit 50e879c builds with ``make LEVEL=svh_one_lane final`` at eight threads, to
the digests of ``releases/1.3.digests``; ``make release-layout RELEASE=1.3`` rebuilds it from that commit (run r29).
``svh_top`` is unchanged: the main line still builds release 1.2, and ``eco/1.2.1`` release 1.2.1, to their digests.

What differs from svh_top
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Top ``svh_one_lane``, a wrapper with the ports of ``svh_top`` at one lane (``rtl/svh_one_lane.sv``).
     - The chip connects either macro the same way, and the RTL is already written for one or two lanes.
   * - ``REVISION`` reads 0x0000_1300.
     - Base-layer release 1.3, metal revision 0. Release numbers count for both macros, so the field never
       repeats between them.
   * - ``CONTROL``'s lane mask holds lane 0's bit alone: bit 2 reads zero and ignores writes.
     - Software tells the macros apart by it (0x2 after reset against 0x6), since ``ID`` is the same on
       both.
   * - Lane 1's half of the output beat is tied to zero.
     - At one lane those 36 output registers held zero in every cycle.
   * - Outline 181.494 x 114.480 um, from the first synthesis at 66%.
     - The die follows the derivative's own cells at the specification's 66% (run r26).
   * - Bank row in the east part under the north edge, statistics memories upright in the west part.
     - The block's plan does not fit a core 112 um tall (runs r27 and r28).
   * - 31 spare groups, pins frozen from the first complete layout, capture mode timed.
     - As for release 1.2, the derivative is ready for metal-only fixes.

Every change to a file that ``svh_top``'s build reads is a patch in ``levels/svh_one_lane/``, applied after release
1.2.1's patches to a copy of the tree (specification, One-lane derivative).

Sign-off
~~~~~~~~

Run r29 (``signoff run signoff/svh_one_lane.toml`` in the working folder on the build of commit 50e879c) passed 29
checks; only ``record`` failed, because no run had yet written the derivative's rows in ``runs/signoff.csv``.
Run r30 (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 2d62dc3) gave SIGNOFF PASS on all three configurations (``svh_one_lane`` 29 passed) and wrote the derivative's rows in ``runs/signoff.csv``. Run r31, ``signoff run signoff/svh_one_lane.toml --release`` on a rebuild of the layout at its digests, gave SIGNOFF PASS, 30 passed, with ``record`` 20 of 20, goals 4 of 4, faults 3 of 3, mutants 26 of 30 and 18 of 20 in control, and coverage 99.5% and 99.0%; its figures equal r29's below.

=======================================  ==================================================
figure                                   r29
=======================================  ==================================================
setup slack, func, SS                    +16.2 ps
hold slack, func, FF                     +10.5 ps
setup and hold, shift and capture        +389.5 ps, +6.9 ps
power on the workload                    45.53 mW, 29.76 mW in the SRAMs (estimate)
static IR drop                           1.13%
synthesized and placed cells             46,748 and 54,649
sustained throughput, two views          1.445 Gpixel/s (goal 1.0)
first pixel                              22 and 22 cycles
mutants, all / control                   28/30, 18/20 (26/30 and 17/20 by the design's own
                                         bench)
coverage, lines / branches               99.5% / 99.0% (99.3% / 98.8% by the design's own
                                         bench)
rtl compare points on random             82 of 34,378
=======================================  ==================================================

Views
~~~~~

``make LEVEL=svh_one_lane views check-views`` writes the views to ``build/svh_one_lane/views`` under the
derivative's name: GDS, LEF, Liberty at SS, TT and FF in each mode, netlist with SPEF, the SDC of each mode, the
duplication list, the scan description, the spare table and the manifest. On the build of r29 they passed 37,082
checks.

Open
~~~~

* the DRC deck judged its draw of 46 of the derivative's 228 windows in r29 and r31, clean; the draws of seeds 2 to 6 were clean too, and draws 1 to 4 judged 118 windows (69.5% of the signal wire); the other windows are not judged
* the ``rtl`` check leaves 82 of 34,378 compare points to random cycles
* four mutants survive in all and two in control at release (r31), with the unreachable branch; the reasons are in ``doc/verification.rst``
* the utilization at the floorplan is 65.5%, below the 66% of the outline's derivation, since lane 1's half of the output beat is tied to zero
* the SRAM views are typical only, so the derivative's SRAM paths, power and IR drop are estimates
* ``make ci`` took 1,810 s, 10 s over its 30-minute aim

Release 1.2.1
-------------

Release 1.2.1 of ``svh_top`` is the first metal-only fix on release 1.2. It adds the read-only register
``REVISION`` at 0x028, which reads 0x0000_1201 (base-layer release 1.2, metal revision 1), so that the chip's
software can tell metal revisions of one base apart. Every other register, port and cycle behaves as at 1.2. The
base layers of 1.2 are unchanged: every cell, its master and place, the fill, the pins, the outline, M1 and the
supply grid on M8 and M9. Its layout is the one that commit 18425aa builds with ``make final`` (run r21 from a
clean checkout); later commits change documents and run records only.

Change
~~~~~~

=========================================  =================================================================
change                                     reason
=========================================  =================================================================
``svh_regs.sv`` decodes word address 0x0A  The chip's software must tell metal revisions of one base apart,
and reads ``REVISION`` (commit d759638).   and ``ID`` is the same in every release. 0x028 read zero before,
                                           and a write to it is still ignored.
The layout of 1.2 with seven spares of     A metal-only fix keeps the base layers. The decode of 0x0A is the
group 27 connected and 15 nets routed on   product of four nets that the decoder of 1.2 already drives, and
M2 to M7 (commit 2d11ed8).                 the select joins bits 0, 9 and 12 of the shared read value at
                                           the gates that drive them (``runs/r20_metal_fix_1_2_1.rst``).
=========================================  =================================================================

Masks
~~~~~

The masks to cut again are the twelve that ``make compare-masks`` lists as changed between the GDS of 1.2 and that
of 1.2.1: M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6. Every other mask, M1 included, is unchanged.

Spares
~~~~~~

=====================  ========  ===================================================
spare                  serves    output
=====================  ========  ===================================================
``spare_g27_nand2_0``  NAND2     ``revision_decode_a_n``, address bits 7 to 4 and 0
``spare_g27_nand2_1``  NAND2     ``revision_decode_b_n``, address bits 3 to 1
``spare_g27_nor2_0``   NOR2      ``revision_select``
``spare_g27_inv_0``    inverter  ``revision_select_n``
``spare_g27_and2_0``   AND2      ``revision_read_0``, into bit 0
``spare_g27_mux2_0``   AND2      ``revision_read_9``, into bit 9 (the AO22, B inputs tied)
``spare_g27_or2_0``    OR2       ``revision_read_12``, into bit 12
=====================  ========  ===================================================

857 spares are left, eleven of them in group 27 and every other group whole. The spare table of the views marks
the seven with their function and nets.

Sign-off
~~~~~~~~

============  ======================================================================  ===================
run           command, on a clean checkout                                            verdict
============  ======================================================================  ===================
r21           ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 18425aa    SIGNOFF PASS
r22           ``signoff run signoff/svh_top.toml --release`` on the build of r21      SIGNOFF PASS
r24           ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 7356e9a,   SIGNOFF PASS on
              in the ECO form: ``signoff/svh_top.toml`` (1.2) and                     both
              ``signoff/svh_top_eco.toml`` (1.2.1)
r25           ``signoff run ... --release`` on the build of r24, both                 SIGNOFF PASS on
              configurations                                                          both
============  ======================================================================  ===================

Runs r21 and r22 signed 1.2.1 off when the main line held it. Runs r24 and r25 sign it off as the ECO
``eco/1.2.1`` on the main line's release 1.2, with its own configuration; every figure of r24 equals r21's but the
RTL simulation time (``runs/r24_eco_form.rst``). In r25 the release bars gave 31 checks passed for 1.2.1, among
them ``frozen`` (11 of 11), ``goals`` (13 of 13), ``faults`` (2 of 2) and ``record`` (20 of 20 figures of r24), and
30 for 1.2 (``runs/r25_release_eco_form.rst``).

``make signoff`` rebuilt release 1.2 from commit 841dbac, which matched the digests of 1.2's final DEF and GDS,
made the fix, and ran sign-off with the ``frozen`` check against 1.2 (11 of 11 items). Run r22 applied the release
bars, in which nothing may be open, and gave SIGNOFF PASS with 31 checks passed (antenna, rebuilt and levels do not
apply), among them ``frozen``, ``faults`` (both deliberate faults of the new decode caught) and ``record`` (20 of 20
figures of r21). At a release only the design's own bench counts for mutants and coverage: 27 of 30 mutants of all
modules (bar 85%), 19 of 20 in control logic (bar 70%), 99.7% of lines and 99.1% of branches, as at 1.2. The
figures of r21, with those of release 1.2 (r17):

=====================================  ================================  ================================
figure                                 r17 (1.2)                         r21 (1.2.1)
=====================================  ================================  ================================
setup slack, func, SS                  +14.5 ps                          +15.1 ps
hold slack, func, FF                   +7.8 ps                           +7.8 ps
setup and hold, shift and capture      +352.2 ps, +5.8 ps                +352.2 ps, +5.8 ps
power on the workload                  75.90 mW (estimate)               75.90 mW (estimate)
static IR drop                         1.12%                             1.12%
placed cells                           91,020                            91,020 (7 spares used)
synthesized cells (revised RTL)        78,123                            78,558
rtl compare points on random           120                               123
mutants, all / control                 29/30, 19/20                      29/30, 19/20
coverage, lines / branches             99.7% / 99.1%                     99.7% / 99.1%
=====================================  ================================  ================================

The views were rebuilt on the layout of 1.2.1. The abstract is byte-equal to 1.2's, the timing models have the same
arcs (the largest port arc moved by 0.06 ps at SS), and the scan description and duplication list are unchanged.

Building
~~~~~~~~

Release 1.2.1 is made as an ECO on the frozen design. The main line holds release 1.2 and ``make`` builds it from
the RTL to the digests of ``releases/1.2.digests``; the ``REVISION`` change is a set of patches in ``eco/1.2.1/``,
and ``make ECO=1.2.1 final`` applies them to a copy of the tree under ``build/eco_1.2.1/src``, synthesizes the
patched RTL there and runs the fix stage on the main line's final database (``doc/integration.rst``, Metal-only
fixes). Its final DEF and GDS equal ``releases/1.2.1.digests``. ``signoff/svh_top_eco.toml`` signs off release 1.2.1
and ``signoff/svh_top.toml`` release 1.2. ``make release-layout RELEASE=1.2.1`` still builds release 1.2.1 from its
own commit 18425aa, which in turn rebuilds 1.2 from 841dbac, and checks both against their digests in
``releases/``. The next base-layer release takes the main line's RTL with the patches of ``eco/`` merged into it.

Open
~~~~

The open items of release 1.2 stay open, and the README keeps them up to date. For 1.2.1:

* DRC: the draw of r21 and three more judged 184 windows of the 1.2.1 layout, all six windows with changed wiring
  among them, all clean (``runs/r23_drc_windows_1_2_1.rst``). Of the other 161 windows, whose wiring is that of
  1.2, 69 were judged on the layout of 1.2 only and 92 on neither layout.
* The flow's patch took the tap of address bit 1 from an inverter with 35.3 ps of slack, which lowers the flow's
  estimate of that read path by 25 ps. Sign-off times it above its worst path, but a later fix on the read path
  has less room there.
* ``make signoff`` signs off the two configurations one after the other: two whole sign-offs side by side took
  44 of the machine's 47 GB within seven minutes and were stopped (``runs/r24_eco_form.rst``).
* A fix on 1.2.1 would name it as its base (``ECO_BASE``), but none was built, and the spare table takes one patch
  table, so it would not yet list the spares of both fixes as used.

Release 1.2
-----------

Release 1.2 of ``svh_top`` is the base on which later fixes are made. It has the RTL, ports, timing targets, latency
and outline of release 1.1, keeps every pin where 1.1 put it, carries spare cells for metal-only fixes, and times
the scan capture mode. Its layout is the one that the flow of commit 841dbac builds, which run r17 built from a clean
checkout and signed off. The later commits change documents, run records, a picture script and the scan
description of the views (which now gives the capture mode), and no input of the flow, so any later commit on
``main`` builds the same layout. The manifest of the views names the commit that built them.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

=========================================  =================================================================
change                                     reason
=========================================  =================================================================
Every pin is placed from the committed     The pin placer follows the netlist, so pins moved along their
pin table ``flow/pin_table.csv``, which    edges with every release. A chip that has placed its connections
``scripts/pin_table.py`` generated from    to 1.1 keeps them from now on. Sign-off's ``frozen`` check compares
the final layout of 1.1 (commit            ports, pin shapes, pin order and outline with the layout of 1.1,
45a12e4).                                  which ``make release-layout RELEASE=1.1`` builds from its own
                                           commit (4 of 4 items passed in r17).
48 groups of 18 spare cells (gates, XOR,   A fix found after the base layers are made can then be wired in
an AO22 for a multiplexer, AOI, OAI, a     metal alone. Every unit's logic has a group within 22 um (18.9 um
flop and a clock gate), inputs tied low,   at most in r17). They add 115.5 um2 (0.37% of the core), about
outputs open, placed before legalization   1.2% of the standard-cell leakage and no clock power; the power
and ``dont_touch`` (commit f44f2e0).       on the workload is 75.90 mW against 75.94 mW at 1.1.
The spare table ``svh_top_spares.csv``     It tells the chip team where each spare lies and which tie net
among the views, checked by                feeds each input, which a metal-only fix needs
``make check-views``, and the section      (``doc/integration.rst``).
Metal-only fixes of the integration
notes.
``constraints/capture.sdc`` and the        The reset bypass and the clock gates on their functional enables
sign-off mode ``capture`` (``scan_mode``   made paths that no mode timed. One clock is pulsed in each
high, ``scan_en`` low, both clocks at      capture cycle, because the ring's tree is about 100 ps shorter than
200 MHz, commit f44f2e0), with capture     the core's and ring-to-core paths would miss hold if both clocks
timing models and constraints among the    were pulsed together. Capture meets setup (+352.2 ps) and hold
views and capture in the scan              (+5.8 ps at FF) in r17.
description (commit 8968f6b).
The sign-off ``patience`` is 6 instead of  The rtl check's last proof call needs about 5 minutes, near its
3 (commit 841dbac).                        time-out at 3, and in r13 it was cut off, which left 2,331 compare
                                           points to random cycles (run r16). At 6 it left 120.
``make release-layout`` builds a released  The frozen check needs the layout of 1.1, and a metal-only fix on
commit's layout from a clean worktree in   1.2 will take its base from the same target. Rebuilt that way, 1.1
a build folder of its own (commit          gave every figure of r13 (run r16).
45a12e4).
=========================================  =================================================================

Sign-off
~~~~~~~~

============  ======================================================================  ===================
run           command, on a clean checkout                                            verdict
============  ======================================================================  ===================
r17           ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 841dbac    SIGNOFF PASS
r18           ``signoff run signoff/svh_top.toml --release`` on the build of r17      SIGNOFF PASS
============  ======================================================================  ===================

Run r18 applied the release bars, in which nothing may be open, and gave SIGNOFF PASS with 30 checks passed
(antenna, rebuilt, levels and faults do not apply). Its record check found every figure of r17 again, and its
``frozen`` check passed against the layout of release 1.1. At a release only the design's own bench counts for
mutants and coverage: 27 of 30 mutants of all modules (bar 85%), 19 of 20 in control logic (bar 70%), 99.7% of lines
and 99.1% of branches, as at 1.1.

The figures of r17, with those of release 1.1 (r13):

=====================================  ================================  ================================
figure                                 r13 (1.1)                         r17 (1.2)
=====================================  ================================  ================================
power on the workload                  75.94 mW                          75.90 mW (estimate)
setup slack, func, SS                  +10.6 ps                          +14.5 ps
hold slack, func, FF                   +5.7 ps                           +7.8 ps
setup and hold, shift                  +376.9 ps, +5.7 ps                +352.2 ps, +5.8 ps
setup and hold, capture                not timed                         +352.2 ps, +5.8 ps
static IR drop                         1.29%                             1.12%
SLVT share                             3.6%                              3.3%
placed cells                           88,764                            91,020 (960 spare and tie cells)
rtl compare points on random           2,331                             120
mutants, all / control                 29/30, 19/20                      29/30, 19/20
coverage, lines / branches             99.7% / 99.1%                     99.7% / 99.1%
=====================================  ================================  ================================

``runs/r17_release_1_2.rst`` holds the own checks of the same build, and ``runs/r19_drc_windows.rst`` the DRC draws
on this layout.

Views
~~~~~

The views are those of release 1.1 with three more kinds: the capture timing models
(``svh_top_capture_SS.lib``, ``_TT``, ``_FF``, with their ``*_clocks.csv``), the capture constraints
(``svh_top_capture.sdc``) and the spare table (``svh_top_spares.csv``). The scan description gives the capture mode
too. ``doc/integration.rst`` describes every file. The views of commit a52ec61, built on the layout of r17, passed ``make
check-views`` with 41,485 checks. You build them with ``make signoff`` from a checkout, or with
``make views check-views`` on a build that has its final layout.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit: ``make release-layout RELEASE=1.1`` (or ``1.0``) checks that commit out in
a worktree under ``build/release_1.1`` and runs its own flow there, and ``make signoff`` in a checkout of that commit
signs it off. Release 1.1 is commit 02628af, and release 1.0 commit 430d76a.

Open
~~~~

These items are not closed in release 1.2, and the README keeps them up to date:

* The DRC deck judges a draw of 69 of the die's 345 windows. Nine draws on the 1.2 layout were clean and judged
  253 windows with 85.2% of the signal wire; the other 92 are unchecked and listed with their wire length in
  ``runs/r19_drc_windows.rst``.
* The SRAMs have typical views only, so timing, power and IR drop through them are estimates at SS and FF.
* The timing models are nominal; the chip's timer must apply the block's on-chip variation.
* The sign-off ``rtl`` check leaves 120 of 54,793 compare points to random cycles: registers that the RTL can only
  load with zeros, those that load from them, and a few adder and parity registers.
* The capture protocol (one clock pulsed per capture cycle, ``scan_en`` changed at least one period from the capture
  edge) is left to the tester's patterns, and the scan bench simulates no capture cycle.
* Mutant survivors and one real miss of the testbench are listed in ``doc/verification.rst``.

Release 1.1
-----------

Release 1.1 of ``svh_top`` is the hard macro that the flow of commit 02628af builds: its RTL, netlist, layout and
hand-off views. It has the ports, timing targets, latency and outline of release 1.0 and draws 75.9 mW on the
workload, against 199.6 mW at 1.0. The commits after 02628af change only documents, run records and a script that
reads DRC runs, so a build of any later commit on ``main`` gives the same layout and views. The manifest of the views
names the commit that built them.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

=========================================  =================================================================
change                                     reason
=========================================  =================================================================
Each macro clock pin is gated with its     The memory views charge 1.345 pJ on every edge of every clock
access: a tile bank's read clock by its    pin, so at 1.0 136 mW of the 199.6 mW went to clocking the 18
read enable and its write clock by the     macros in every cycle, accessed or not. The gates take the
fill write, a statistics memory's clock    macros to 52.3 mW on the workload. The enables stay on the
by its chip enable (commit e47ff7f). In    macro pins, so the macros see the same accesses as before.
scan shift the gates are forced open.
The memory clock gates are placed beside   The gates' delay falls between two levels of the tree, so gates
their pins and left on the clock while     hung on tree nets by hand came out 38 ps early to 73 ps late. The
the tree is built, so that the tree        tree builder puts every macro clock pin within -0.3 to +13.6 ps of
builder balances the macro pins behind     its registers' mean after routing (run r13).
them (commit ee3f04b).
A leakage recovery stage after the ECO     Standard-cell leakage at SS fell from 1.22 to 0.74 mW and the
stage swaps SLVT cells to LVT or RVT by    SLVT share from 13.4% to 3.6%, with setup unchanged and hold
setup slack at SS, keeping 15 ps on every  improved (run r13).
path it touches (commit 96699ed).
The pin positions along the edges moved    The pin placer works from the netlist, which the gates changed.
(``ring_clk`` from y 83.532 to y           No pin is frozen between releases, so a chip that placed the
127.980, for example). Edges, layers       abstract of 1.0 must take that of 1.1 (``doc/integration.rst``).
and pin counts are those of 1.0.
Checks of the memory clock gates bound     Each clock pin must rise exactly at the edges whose enable was
into the design, run as a further bench    set, no register may take read data of a gated cycle, and each
of sign-off, and ``make macro-duty``       gating case of the design review must occur in its run. The duty
(commit 36e8560).                          run gives the macro power that the memory views predict.
=========================================  =================================================================

Sign-off
~~~~~~~~

============  ======================================================================  ===================
run           command, on a clean checkout                                            verdict
============  ======================================================================  ===================
r13           ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 02628af    SIGNOFF PASS
r14           ``signoff run signoff/svh_top.toml --release`` on the build of r13      SIGNOFF PASS
============  ======================================================================  ===================

Run r14 applied the release bars, in which nothing may be open, and gave SIGNOFF PASS with 29 checks passed
(frozen, antenna, rebuilt, levels and faults do not apply). Its record check found every figure of r13 again. At a
release only the design's own bench counts for mutants and coverage: 27 of 30 mutants of all modules (bar 85%),
19 of 20 in control logic (bar 70%), 99.7% of lines and 99.1% of branches. The two mutants that the design's bench
misses beyond those of 1.0 are caught by the gate checks and the fault runs (``runs/r13_release_1_1.rst``).

The figures of r13, with those of release 1.0 (r10):

=====================================  ================================  ================================
figure                                 r10 (1.0)                         r13 (1.1)
=====================================  ================================  ================================
power on the workload                  199.6 mW                          75.9 mW (estimate, see below)
setup slack, func, SS                  +22.4 ps                          +10.6 ps
hold slack, func, FF                   +6.1 ps                           +5.7 ps
setup and hold, shift                  +396.0 ps, +6.1 ps                +376.9 ps, +5.7 ps
static IR drop                         1.64%                             1.29%
SLVT share                             16.1%                             3.6%
placed cells                           89,296                            88,764
mutants, all / control                 29/30, 19/20 (with fault runs)    29/30, 19/20 (with fault and
                                                                         gate check runs)
coverage, lines / branches             99.7% / 99.1%                     99.7% / 99.1%
=====================================  ================================  ================================

``runs/r13_release_1_1.rst`` holds the power table by group and by unit, the duty check, the worst paths and the
project's own checks of the same build.

The power figures rest on the memory views, which are typical only and charge clock energy on every edge of a
clock pin, whatever the macro does in that cycle. In those views gating removes all of it. A real memory spends part
of that energy only on an access, so its saving would be smaller than this estimate.

Views
~~~~~

You build the views from a checkout with ``make signoff`` (everything from an empty build, then sign-off) or, on a
build that already has its final layout, with ``make views check-views``. They are written to
``build/svh_top/views/``.

========================================  ===============================================================
file                                      contents
========================================  ===============================================================
``svh_top.gds``                           merged layout, with the SRAMs as the kit provides them
``svh_top.lef``                           abstract: pins on their edges and layers, M9 supply straps as
                                          pins, obstructions for M1 to M8
``svh_top_SS.lib``, ``_TT``, ``_FF``      timing models, functional mode
``svh_top_shift_SS.lib``, ``_TT``,        timing models, shift mode
``_FF``
``*_clocks.csv``                          mean clock arrival at the registers, by model
``svh_top.v``, ``svh_top.spef``           final netlist and its parasitics
``svh_top_func.sdc``, ``_shift.sdc``      constraints of each mode
``svh_top_scan.json``                     scan chains, lengths, ports, shift frequency, control values
``duplication.csv``                       duplicated registers
``manifest.txt``                          commit of the build and a digest of every file
========================================  ===============================================================

The views of r13 passed ``make check-views`` with 22,823 checks. ``doc/integration.rst`` tells you how to place,
power, clock and test the block, and which figures rest on estimates.

Open
~~~~

These items were not closed in release 1.1:

* The DRC deck judges a draw of windows of the die: on the layout of 1.1, 15 draws were clean and judged 281 of the
  345 windows; the other 64 were not checked, 38 of them at least half over the SRAM macros
  (``runs/r15_drc_windows.rst``).
* The SRAMs have typical views only, so timing, power and IR drop through them are estimates at SS and FF.
* The timing models are nominal; the chip's timer must apply the block's on-chip variation.
* The sign-off ``rtl`` check left 2,331 of 54,793 compare points to random simulation in r13.
* Capture mode has no constraints of its own.
* Mutant survivors and one real miss of the testbench are listed in ``doc/verification.rst``.
* The pin positions are not frozen: they follow the pin placer and moved between 1.0 and 1.1.

Release 1.0
-----------

Release 1.0 is the layout, netlist and views that the flow of commit 430d76a builds (any commit up to 6df8162 builds
the same). You build it from its own commit: check out 430d76a, or 6df8162 for its final documents, and run ``make
signoff``. Run r10 (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 430d76a) and run r11 (``signoff run
signoff/svh_top.toml --release`` on that build, at commit 808e408) gave SIGNOFF PASS, with 199.6 mW on the workload,
+22.4 ps of setup slack at SS and +6.1 ps of hold slack at FF. A clean build of 6df8162 during the work on 1.1 gave
the same 89,296 placed cells, the same slacks after the ECO stage and 199.6 mW in sign-off's power check.
``runs/r10_signoff_clean_build.rst`` and ``runs/r11_release.rst`` record both runs.
