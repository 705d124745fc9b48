r29: first whole sign-off of the one-lane derivative, and its release layout
============================================================================

``signoff run signoff/svh_one_lane.toml --out build/signoff/ol_full1`` in the working folder, on the build of commit
50e879c (the layout of r28's fourth pass, whose flow inputs that commit holds), 1,528 s.

Verdict
-------

Every check but one passed::

    SIGNOFF FAIL svh_one_lane (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for svh_one_lane: run once with --record, and commit it

The ``record`` check compares a run's figures with the derivative's rows in ``runs/signoff.csv``, which only a run
with ``--record`` writes. ``make signoff SIGNOFF_ARGS=--record`` (run r30) writes them. The check of the crossings
first failed 4 of 10 items, because the configuration named the ring channels without the wrapper's instance
``u_block``; with the prefix it passed 10 of 10. The structure check takes lane 1's half of the output beat (36
outputs, tied to zero) as listed constant outputs.

=================================  =======================================  ====================================
figure                             svh_one_lane (r29)                       svh_top, release 1.2.1 (r24)
=================================  =======================================  ====================================
setup slack, func, SS              +16.2 ps                                 +15.1 ps
hold slack, func, FF               +10.5 ps                                 +7.8 ps
setup and hold, shift and capture  +389.5 ps, +6.9 ps (FF)                  +352.2 ps, +5.8 ps
power on the workload              45.53 mW, 29.76 in the SRAMs (estimate)  75.90 mW (estimate)
static IR drop                     1.13% (7.9 mV)                           1.12%
synthesized cells                  46,748                                   78,558
placed cells                       54,649                                   91,020
utilization after routing          69.8%                                    \-
port-register skew (sign-off)      7.5 ps                                   13.1 ps
throughput, two views              1.445 Gpixel/s (goal 1.0)                2.33 Gpixel/s, four views (goal 2.0)
first pixel                        22 and 22 cycles                         22 and 22 cycles
mutants, all / control             28/30, 18/20                             29/30, 19/20
coverage, lines / branches         99.5% / 99.0%                            99.7% / 99.1%
rtl compare points on random       82 of 34,378                             123 of 54,793
DRC windows judged                 46 of 228, clean                         69 of 345 in the draw, clean
=================================  =======================================  ====================================

The derivative's goals passed: throughput at least 1.0 Gpixel/s, first pixel at most 22 cycles and the same for
every block, and the outline at most 20,778 um2 (20,777.4). Its three deliberate faults each failed the bench. At a
release only the design's own bench counts: 26 of 30 mutants (86.7%, bar 85%), 17 of 20 in control (85.0%, bar 70%),
99.3% of lines and 98.8% of branches.

The SRAMs have typical views only, so their paths, power and IR drop are estimates, as for the block.

Own checks
----------

On the same build, with ``make LEVEL=svh_one_lane``: ``check-reset-x`` (no control output unknown after either
reset, 1,505 checks), ``check-scan`` (770 bits through each of the 16 chains, lengths 355 to 706), ``check-slvt``
(3.5% of 54,649 cells), ``check-port-clock`` (``cmd_`` 9.9 ps, ``fill_`` 7.3, ``out_`` 11.1, ``ring_`` 1.9, bound 30), ``check-connectivity``,
``check-duplication`` (12 registers, each no worse after), ``check-floorplan`` (utilization 65.5% at the floorplan,
the banks of the one lane in their row, statistics memories on either side of x = 29.8 um), ``check-views`` (37,082
checks), ``check-equivalence`` (final netlist equal to the RTL, 47 s), ``macro-duty`` (macros 29.73 mW on the
workload) and ``check-level-rejects`` all passed. ``check-latency`` reads the bench figures of r30.

Release layout
--------------

``make release-layout RELEASE=1.3`` built commit 50e879c in a clean worktree at eight threads, as the derivative
(``RELEASE_LEVELS``), and its final DEF and GDS equal ``releases/1.3.digests``::

    release-layout: release 1.3 of svh_one_lane built from commit 50e879cf1b815eef37ae39ca1fcf291b64d784f8, 8 threads
    release-layout: release_digests: final.def (sha256) equal, 10b210e49177deaadc539023961eb615f47211c11b941195a864681b0f27473d
    release-layout: release_digests: final.gds (gds) equal, 72ceac1673d0477f199db50fae36528363fff3271e1f2cc600348e9995e3313a
    release-layout: release 1.3 equals the released layout

Not judged
----------

The DRC deck ran on 46 of the die's 228 windows, the draw that every run without ``--seed`` takes.
