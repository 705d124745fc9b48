Release 1.0
===========

Release 1.0 of ``svh_top`` is the hard macro that the flow of commit 430d76a builds: its RTL, netlist, layout and
hand-off views. The commits after 430d76a change only documents, run records, the pending list (cleared) and the
reference model's order of two error injections that no test case uses, so a build of any later commit on ``main``
gives the same layout and views. The manifest of the views names the commit that built them.

Sign-off
--------

============  =====================================================================  ===================
run           command, on a clean checkout                                           verdict
============  =====================================================================  ===================
r10           ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 430d76a   SIGNOFF PASS
r11           ``signoff run signoff/svh_top.toml --release`` on the build of r10,    SIGNOFF PASS
              at commit 808e408 (430d76a with the pending list cleared)
============  =====================================================================  ===================

Run r11 applied the release bars, in which nothing may be open, and gave SIGNOFF PASS with 29 checks passed
(frozen, antenna, rebuilt, levels and faults do not apply). Its record check found every figure of r10 again. At
a release only the design's own bench counts for mutants and coverage: 28 of 30 mutants of all modules (bar 85%),
19 of 20 in control logic (bar 70%), 99.7% of lines and 99.1% of branches. The figures of both runs:

=====================================  ================================  ============
figure                                 r10                               r11
=====================================  ================================  ============
setup slack, func, SS                  +22.4 ps                          +22.4 ps
hold slack, func, FF                   +6.1 ps                           +6.1 ps
static IR drop                         1.64%                             1.64%
power on the workload                  199.6 mW                          199.6 mW
mutants, all / control                 29/30, 19/20 (with fault runs)    28/30, 19/20
=====================================  ================================  ============

The targets table of the README holds the figures of r10; ``runs/r10_signoff_clean_build.rst`` lists the worst
paths and the project's own checks of the same build.

Views
-----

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

``doc/integration.rst`` tells you how to place, power, clock and test the block, and which figures rest on
estimates.

Open
----

These items are not closed in release 1.0, and the README keeps them up to date:

* The DRC deck judges a draw of windows of the die: the draw of r10 and the draws of ``--seed 2`` to ``--seed 7``
  on the same layout were clean, and together they judged 240
  of the 345 windows; the other 105 were not checked (map in ``runs/r10_signoff_clean_build.rst``)
* The SRAMs have typical views only, so timing, power and IR drop through them are estimates at SS and FF.
* The timing models are nominal; the chip's timer must apply the block's on-chip variation.
* The sign-off ``rtl`` check left 112 of 54,750 compare points to random simulation.
* Capture mode has no constraints of its own.
* Mutant survivors and one real miss of the testbench are listed in ``doc/verification.rst``.
