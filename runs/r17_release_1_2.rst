r17: release 1.2 from a clean checkout
======================================

A clean clone of commit 841dbac, with an empty home and an empty build folder, ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` (76 minutes: flow and views 11, sign-off 55, the project's own checks 8). Beside the flow,
``make release-layout RELEASE=1.1`` built the layout of release 1.1 from a worktree of commit 02628af at seven
threads, as the start of the ``frozen`` check. The verdict is **SIGNOFF PASS**: 29 checks passed, and antenna,
rebuilt, levels, faults and record did not apply (the run wrote ``runs/signoff.csv``). Every own check passed on the
same build: check-views (41,480 checks), check-route, memory-clock, the scan shift of the final netlist through all
16 chains, the reset bench, check-port-clock, check-latency, check-slvt, macro-duty, check-floorplan,
check-duplication and the equivalence check of the final netlist (83 s).

Release 1.2 has the RTL of 1.1. Its pins come from the pin table of release 1.1, 48 groups of spare cells are added
before legalization, and the capture mode is timed. A build of ``main`` at 841dbac in the working folder, made before
this run at the same thread count, gave a final DEF with the same SHA-256 digest as this run's.

Figures
-------

==================================  ====================  ====================
figure                              1.1 (r13)             1.2 (r17)
==================================  ====================  ====================
setup, func, SS                     +10.6 ps              +14.5 ps
hold, func, FF                      +5.7 ps               +7.8 ps
hold, func, SS                      +14.9 ps              +23.3 ps
setup and hold, shift               +376.9 / +5.7 ps      +352.2 / +5.8 ps
setup and hold, capture             (not timed)           +352.2 / +5.8 ps
power on the workload               75.94 mW              75.90 mW
SRAM power                          52.25 mW              52.25 mW
static IR drop, VSS / VDD           1.29% / 0.99%         1.12% / 0.94%
port skew (sign-off, SS)            15.8 ps               13.1 ps
clock latency (mean, SS)            299.4 ps              273.9 ps
synthesized cells                   78,123                78,123
placed cells                        88,764                91,020
cell area                           14,609 um2            14,817 um2
SLVT share                          3.6%                  3.3%
rtl compare points on random        2,331                 120
coverage, lines / branches          99.7% / 99.1%         99.7% / 99.1%
mutants, all / control              29/30, 19/20          29/30, 19/20
==================================  ====================  ====================

The worst setup path at SS is still ``out_tready`` to lane 0's ``head_word`` (+14.5 ps). The worst hold path at FF
in both scan modes runs from ``core_rst_n`` to the first flop of its synchronizer (+5.8 ps); in functional mode that
pin has no hold check, and the worst functional hold path lies inside lane 1's gain stage (``gained_12[18]`` to
``gained_12[31]``, +7.8 ps).
Of the 2,256 more placed cells, 960 are the spare cells and their tie cells. The rest are buffers of timing and hold
repair, which placed the other cells differently around the 48 groups.

Own checks on the same build:

==================================  ==================================================================
check                               result
==================================  ==================================================================
``make check-port-clock``           ``cmd_`` 8.7 ps, ``fill_`` 13.5 ps, ``out_`` 13.5 ps, ``ring_``
                                    3.2 ps, against 30 ps
``make memory-clock``               every SRAM clock pin between 2.3 ps before and 9.5 ps after the
                                    mean of its registers, at SS after routing
``make macro-duty``                 52.18 mW predicted from the clock-pin duties, 52.25 mW in sign-off
``make check-slvt``                 3,019 SLVT of 91,020 standard cells (3.3%)
``make check-latency``              first pixel after 22 cycles in every block
``make check-duplication``          25 registers, the same as r13's
placement log                       every unit's cells within 18.9 um of a spare group, any standard
                                    cell within 20.2 um (bound 22 um)
==================================  ==================================================================

Frozen pins
-----------

The ``frozen`` check passed its four items (ports, pins, pin order and outline) against release 1.1's final DEF::

    PASS  frozen       4 of 4 items passed, 754 s

Its figures count what changed elsewhere, which the check does not judge here: 9,179 cells added, 6,923 removed,
15,125 resized and 77,794 moved, and 102,897 nets routed anew.

Capture mode
------------

Capture is timed at SS, TT and FF with ``constraints/capture.sdc``. The worst setup path is the bound between the
clocks (+352.2 ps at SS, ``u_ring.req_address[17]`` to ``u_regs.access_address[1]``), and the worst hold paths are
+23.3 ps at SS inside lane 1's blend stage and +5.8 ps at FF from ``core_rst_n`` to its first synchronizer flop. The
``constrained``, ``exceptions``, ``sdc`` and ``crossings`` checks passed with the capture entries; the audit of the
three modes took 55 minutes, the longest part of the run.

rtl check
---------

With ``patience`` at 6, the check proved all but 120 of its 54,793 compare points (r16 explains the 2,331 of r13).
The 120 are of the kinds that r16 lists: the same 86 registers with tied inputs or loading from them, 18 adder
registers of the blend and bilinear stages (19 in r16, not all the same bits) and the same 16 parity registers. Its
64 random runs of 20,000 cycles found no difference.

Release run r18
---------------

``signoff run signoff/svh_top.toml --release --out build/signoff/release`` on the build of r17, with the checkout
at commit 5a725eb (which adds only records and documents to 841dbac and the figures that r17 wrote), gave::

    PASS  frozen       4 of 4 items passed, 816 s
    PASS  rtl          7 of 7 items passed, 2950 s
            note: not a full proof: 120 of 54793 compare points rest on 20000 random cycles
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS svh_top: 30 passed; not applicable: antenna, rebuilt, levels, faults

The design's own bench caught 27 of 30 mutants and 19 of 20 in control logic. Its three survivors of all modules
are a memory gate's test enable (caught by the gate checks), ``svh_lane.sv:148`` and a saturation constant of
``svh_stats.sv:448``, as listed in the verification plan. The run took 62 minutes, while two DRC draws of r19 shared
the machine.

Not checked
-----------

The DRC deck judged its draw of 69 of the 345 windows and found nothing; further draws on this layout are recorded
in r19. The SRAM views are typical only, so timing, power and IR through them are estimates.
