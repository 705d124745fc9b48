r21: release 1.2.1 from a clean checkout
========================================

A clean clone of commit 18425aa, with an empty home and an empty build folder, ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` (83 minutes: the rebuild of release 1.2 and the fix 10, synthesis of the revised RTL and the
views 4, sign-off 59, the project's own checks 10). The rebuild of release 1.2 from commit 841dbac matched both
digests of ``releases/1.2.digests``, and the fix stage gave a final DEF with the same SHA-256 digest as run r20 in
the working folder (cad21ffb...). The verdict is **SIGNOFF PASS**: 30 checks passed, and antenna, rebuilt, levels
and record did not apply (the run wrote ``runs/signoff.csv``). Every own check passed on the same build:
check-views (41,493 checks, 7 used spares), check-route, memory-clock, the scan shift of the final netlist through
all 16 chains, the reset bench, check-port-clock, check-latency, check-slvt, macro-duty, check-connectivity,
check-floorplan and check-duplication (on the base's placement), the equivalence check of the final netlist
(77 s), compare-wiring (15 nets, all listed) and compare-masks (M2 to M7 and V1 to V6).

``files.synth`` is the synthesis of the revised RTL (78,558 cells against 78,123 at 1.2, since synthesis restructures
the read multiplexer around the new case), and ``equiv`` proved the patched netlist equal to it, ``rtl`` to the
revised RTL. ``frozen`` passed 11 of 11 items against release 1.2's final DEF: ports, pins, pin order, outline,
base layers (every cell, its master and place, and the fill), M1, V7, M8, V8 and M9, with the 14 patch nets whose
new M1-to-M2 vias the check counts under M1 listed under ``frozen.except``. It found 0 cells added, removed, resized
or moved and 15 nets rerouted. ``faults`` caught both deliberate faults of the new decode (address 0x0B, and bit 12
of the value lost) in the bench.

Figures
-------

==================================  ====================  ====================
figure                              1.2 (r17)             1.2.1 (r21)
==================================  ====================  ====================
setup, func, SS                     +14.5 ps              +15.1 ps
hold, func, FF                      +7.8 ps               +7.8 ps
hold, func, SS                      +23.3 ps              +23.3 ps
setup and hold, shift               +352.2 / +5.8 ps      +352.2 / +5.8 ps
setup and hold, capture             +352.2 / +5.8 ps      +352.2 / +5.8 ps
power on the workload               75.90 mW              75.90 mW
static IR drop, VSS                 1.12%                 1.12%
port skew (sign-off, SS)            13.1 ps               13.1 ps
port-register skew (own check)      8.7/13.5/13.5/3.2 ps  8.7/13.5/13.5/3.2 ps
synthesized cells                   78,123                78,558
placed cells                        91,020                91,020
cell area                           14,817 um2            14,817 um2
wire length                         518,953 um            519,050 um
SLVT share                          3.3%                  3.3%
rtl compare points on random        120                   123
coverage, lines / branches          99.7% / 99.1%         99.7% / 99.1%
mutants, all / control              29/30, 19/20          29/30, 19/20
==================================  ====================  ====================

Sign-off's setup figure at SS (+15.1 ps) is better than the flow's own (+10.3 ps in r20) and than release 1.2's,
although the new tap slows the read of bit 5. Sign-off extracts the wires with its own rules, and its worst path
is again ``out_tready`` to ``head_word``, which the fix does not touch. At TT and FF the functional setup slack is +113.7 and +158.3 ps, and the hold
slack +14.9 ps at TT, in every mode. The three
more compare points on random cycles are registers of the blend units (``part_b_13``), which the revised synthesis
built differently; the fix does not reach them.

Release run r22
---------------

``signoff run signoff/svh_top.toml --release --out build/signoff/release`` on the build of r21 (51 minutes) gave
**SIGNOFF PASS** with the release bars: 31 checks passed, and antenna, rebuilt and levels did not apply. ``record``
found 20 of 20 figures of r21 again, ``frozen`` passed 11 of 11 items, and ``faults`` 2 of 2. At a release only the
design's own bench counts: 27 of 30 mutants (survivors in ``svh_clock_gate.sv:10``, ``svh_lane.sv:148`` and
``svh_stats.sv:448``, as at 1.2) and 19 of 20 in control (``svh_gain_solver.sv:684``), 99.7% of lines and 99.1% of
branches.

DRC
---

The run's own draw (seed 1) was clean. The draws of the windows with changed wiring are in run r23.
