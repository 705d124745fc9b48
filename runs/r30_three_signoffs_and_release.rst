r30 and r31: sign-off of the three configurations, and the derivative's release run
===================================================================================

r30
---

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 2d62dc3 with an empty build: exit 0
after 2 h 42 min. It built release 1.1, the main line, the ECO 1.2.1 and the derivative, each of the three builds
equal to its digests (``releases/1.2.digests``, ``releases/1.2.1.digests``, ``releases/1.3.digests``) and each
view set passing ``check-views``; then ``signoff run`` on the three configurations one after the other, each with
its own ``--out``, and the own checks on the three builds, all passed. Verdicts:

* ``svh_top``: SIGNOFF PASS, 29 passed
* ``svh_top_eco``: SIGNOFF PASS, 30 passed (goals 13 of 13, faults 2 of 2)
* ``svh_one_lane``: SIGNOFF PASS, 29 passed

``--record`` wrote every configuration's rows into ``runs/signoff.csv``; the rows of ``svh_top`` and
``svh_top_eco`` came out as they were, and the derivative's 18 rows are new (commit 0279153). The build folder and
the run's log did not survive a change of machine, so the rows of ``runs/signoff.csv`` are what is kept of it; the
figures of r31 below come from a rebuild of the same layout.

r31
---

``make LEVEL=svh_one_lane level-tree synth gds check-digests views check-views check-route memory-clock`` on a
clean clone of commit 0279153 (flow inputs as at 2d62dc3) with an empty build: final DEF and GDS equal to
``releases/1.3.digests``, ``check-views`` passed. Then ``signoff run signoff/svh_one_lane.toml --release --out
build/signoff/svh_one_lane_release`` on that build, 435 s::

    SIGNOFF PASS svh_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  crossings    10 of 10 items passed, 63 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  macros       11 of 11 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  corners      14 of 14 items passed, 86 s
    PASS  slack        54 of 54 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  power        4 of 4 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  drc          3 of 3 items passed, 265 s
    PASS  ir           2 of 2 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 309 s
    PASS  clocks       24 of 24 items passed, 356 s
    PASS  constrained  26 of 26 items passed, 357 s
    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  sdc          30 of 30 items passed, 357 s
    PASS  rtl          7 of 7 items passed, 408 s

Figures of r31 (``report.json`` of the run): setup slack +16.2 ps (``setup_slack_ns`` 0.016218), hold slack +6.9
ps (0.006883), power 45.53 mW on the workload (estimate: the SRAM views are typical only), 46,748 synthesized
cells, throughput 1.4448 Gpixel/s, first pixel 22 and 22 cycles, wire 280,312 um, die 20,777.4 um2 (goal at most
20,778), ``record`` 20 of 20 against the rows that r30 wrote, goals 4 of 4, faults 3 of 3. With the release bars,
mutants 26 of 30 (86.7%) and 18 of 20 in control (90.0%), coverage 99.5% of lines and 99.0% of branches. The
survivors are the four of r29 (``svh_blend.sv`` line 34, ``svh_secded_decode.sv`` line 72, ``svh_clock_gate.sv``
line 10, ``svh_reciprocal.sv`` line 21) and two in control (``svh_gain_solver.sv`` line 667, ``svh_fill_in.sv``
line 64); ``doc/verification.rst`` gives the reasons. ``rtl`` leaves 82 of 34,378 compare points to 20,000 random
cycles. The DRC deck judged its draw of 46 of the die's 228 windows, clean.

Not run here
------------

The DRC draws of seeds 2 to 6 on the derivative (working folder, on the same layout) all passed; the draws 1 to 4
judged 118 of the 228 windows (69.5% of the signal wire). Their output folders did not survive the change of
machine, so the window count of all six draws was not taken, and the remaining windows stay unjudged.
