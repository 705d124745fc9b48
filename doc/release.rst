Release notes
=============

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
The pin positions along the edges moved   The pin placer works from the netlist, which the gates changed.
(``ring_clk`` from y 83.532 to y 127.980,  No pin is frozen between releases, so a chip that placed the
for example). Edges, layers and pin        abstract of 1.0 must take that of 1.1 (``doc/integration.rst``).
counts are those of 1.0.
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

These items are not closed in release 1.1, and the README keeps them up to date:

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
