r35: release sign-off of the speed grade, its release layout and CI
===================================================================

Three runs close release 1.4: the rebuild of its layout from its commit, ``make ci`` on a clean clone with the four
configurations, and the sign-off with the release bars.

Release layout
--------------

``make release-layout RELEASE=1.4`` built commit 55899b0 of ``svh_top_1600`` in a clean worktree at eight threads
(``RELEASES`` 1.4=55899b0, ``RELEASE_LEVELS`` 1.4=svh_top_1600). Its final DEF and GDS equal ``releases/1.4.digests``,
which were taken from the build of r33::

    release-layout: release_digests: final.def (sha256) equal, ac49a67381e3ea3e56f88e83de7b62b8462a86e9c3c29817cf87fcd74f41fc0f
    release-layout: release_digests: final.gds (gds) equal, 08122c93f2d5a0675d09dd4dd7a3dc2385956578a3c7ef38a198624dd043642c
    release-layout: release 1.4 equals the released layout

CI
--

``.ci/run`` on a clean clone of commit aed7cba, with an empty home, passed every step in 1,883 s (``real
31m22.8s``), 83 s over the 30-minute aim. The lanes ended after 1,878 s; the verification plan (Continuous
integration) gives each step's time. All four layouts matched their digests in the clone (1.2, 1.2.1, 1.3 and 1.4),
and all four final netlists were proved equal to their RTL::

    ci: all steps ended after 1878 s
    release_digests: final.def (sha256) equal, ac49a67381e3ea3e56f88e83de7b62b8462a86e9c3c29817cf87fcd74f41fc0f
    equivalence: final PASS exit 0 after 94 s: EQUIVALENT (exit 0) ...

A first clean-clone run of commit 073b463, with the schedule as first written, was stopped after about 35 minutes
with every step that had ended passing: the early runs there waited their turn in a lane of three threads, and the
first took 855 s, mostly in one timing thread, so that lane would have run to about 3,600 s. Each early run now
starts on its own at two threads as soon as its placement is there (commit aed7cba). They still set the length:
1,117 s on ``svh_top`` and 1,000 s on the speed grade. A sign-off of the speed grade started on the machine in the
last four minutes of the timed run, while only ``early_svh_one_lane`` was left.

Bench patch
-----------

The speed grade's copy of the testbench differs from the locked one by the line of its single patch, and its
``bench/`` by nothing (``diff -r tb build/svh_top_1600/src/tb``, ``diff -r bench build/svh_top_1600/src/bench``)::

    diff -r tb/svh_tb.sv build/svh_top_1600/src/tb/svh_tb.sv
    48c48
    <   svh_top dut (
    ---
    >   svh_top_1600 dut (

Memory clocks
-------------

``make LEVEL=svh_top_1600 memory-clock`` on the build of r33: the 34 macro clock pins arrive between 4.2 ps before
and 6.5 ps after the mean of the registers that drive their macros, and their gates' enables have at least 36.7 ps of
setup slack at SS and 79.2 ps of hold slack at FF.

Sign-off with the release bars
------------------------------

``signoff run signoff/svh_top_1600.toml --release --out build/signoff/s1600_release`` in the working folder, on the
layout of r33 with the speed grade's cases of commit 073b463, 2,760 s::

    PASS  mutants      2 of 2 items passed, 465 s
    PASS  frozen       4 of 4 items passed, 583 s
    PASS  faults       2 of 2 items passed, 161 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS svh_top_1600: 31 passed; not applicable: antenna, rebuilt, levels

=====================================  ==================================================================
item                                   result
=====================================  ==================================================================
mutants, bench alone                   27 of 30 (90%, at least 85%), 18 of 20 in control (90%, at least
                                       70%); survivors 7, 10 and 11 in all, with their reasons in the
                                       verification plan (Speed grade)
coverage                               99.7% of lines, 99.1% of branches
frozen                                 ports, pins, pin order and outline unchanged against release 1.2
faults                                 ``port_map`` caught by ``workload``, ``revision_value`` by ``ring``
record                                 20 of 20 figures within 2% of the rows of r34
``rtl``                                125 of 54,727 compare points on 64 random runs of 20,000 cycles
DRC                                    clean in the 69 windows of the default draw
=====================================  ==================================================================

Every other figure equals r34's: setup +15.3 ps at SS, hold +6.5 ps at FF, 78.91 mW on the workload, IR drop 1.24%,
2.5129 Gpixel/s and the first pixel at 22 cycles for every block.

Not run: ``make signoff`` of all four configurations from one clean checkout, and DRC draws other than the default
one on the speed grade's layout.
