r11: release sign-off
=====================

``signoff run signoff/svh_top.toml --release --out build/signoff/release`` on the build of r10, in the clean
checkout moved forward to commit 808e408, which only removes the pending list. One run, 58 minutes, while the two
DRC draws of r10 ran beside it. Verdict **SIGNOFF PASS** with the release bars: 29 checks passed, 5 did not apply
(no frozen start, no antenna rules in the kit, no committed views, no hardened sub-block, no planted fault). The
report's last lines::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS svh_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 20 figures of ``runs/signoff.csv`` (written by r10) within their bounds. At a release
only the design's own bench counts for the mutant and coverage checks: 28 of 30 mutants of all modules (93.3%, bar
85%), 19 of 20 in control logic (95%, bar 70%), 99.7% of lines and 99.1% of branches. The survivor that the fault
runs catch in r10, ``svh_stats.sv:446`` (a bit of the saturation constant), is among the two of the first set here.
Timing, power and IR figures equal those of r10 (``doc/release.rst``).
