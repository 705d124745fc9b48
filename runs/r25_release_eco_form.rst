r25: release bars on releases 1.2 and 1.2.1 in ECO form
=======================================================

On the build of run r24, in its clean clone of commit 7356e9a with an empty home, the two configurations ran with the
release bars, in which nothing may be open, one after the other:

==================================================================  =========  ====================================
command                                                             minutes    verdict
==================================================================  =========  ====================================
``signoff run signoff/svh_top.toml --release``, ``--out``           46.1       **SIGNOFF PASS**: 30 passed;
``build/signoff/release`` (release 1.2)                                        antenna, rebuilt, levels and faults
                                                                               N/A
``signoff run signoff/svh_top_eco.toml --release``, ``--out``       48.3       **SIGNOFF PASS**: 31 passed;
``build/signoff/release_eco`` (release 1.2.1)                                  antenna, rebuilt and levels N/A
==================================================================  =========  ====================================

``record`` passed 20 of 20 items in both: every recorded figure within its band of the rows that r24 wrote to
``runs/signoff.csv`` under ``svh_top`` and ``svh_top_eco``, and every figure of the file measured. The rows of
``svh_top`` are those of r17 unchanged, and those of ``svh_top_eco`` carry the values of r21, so these runs also
hold both releases to the runs that first signed them off.

For release 1.2.1, ``frozen`` passed 11 of 11 against the main line's final layout, ``goals`` 13 of 13 and
``faults`` 2 of 2 (both deliberate faults of ``eco/1.2.1/faults`` failed the bench's ring run on the patched copy).
For release 1.2, ``frozen`` passed 4 of 4 against release 1.1.

At a release only the design's own bench counts for mutants and coverage:

==========================  ===========================  ===========================
figure                      1.2 (main line)              1.2.1 (ECO)
==========================  ===========================  ===========================
mutants, all modules        27 of 30 (90%, bar 85%)      27 of 30 (90%, bar 85%)
mutants, control logic      19 of 20 (95%, bar 70%)      19 of 20 (95%, bar 70%)
lines                       1,204 of 1,208 (99.67%)      1,205 of 1,209 (99.67%)
branches                    574 of 579 (99.14%)          575 of 580 (99.14%)
==========================  ===========================  ===========================

These equal r18 (release 1.2 at 841dbac) and r22 (release 1.2.1 at 18425aa).
