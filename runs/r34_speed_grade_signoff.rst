r34: first whole sign-off of the speed grade, and its own checks
================================================================

``signoff run signoff/svh_top_1600.toml --record --out build/signoff/s1600_full1`` in the working folder, on the
layout of r33 (flow inputs of commit 55899b0, which ``releases/1.4.digests`` records), 3,000 s. The project's own
checks ran on the same build: ``make LEVEL=svh_top_1600 verify check-equivalence check-floorplan
check-duplication views check-views``.

Verdict
-------

Every check but one passed::

    SIGNOFF FAIL svh_top_1600 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record
    ERROR frozen       0 of 1 items passed, 648 s
            error run: yosys exited with 1: ERROR: Module `svh_top_1600' not found!

The ``frozen`` check turns its start layout into a netlist and reads it under the configuration's top. The start
was release 1.2's final DEF, whose design is ``svh_top``, so the check stopped before it compared anything. The
start is now that DEF with only its design statement renamed to ``svh_top_1600`` (``scripts/rename_design.py``,
``make LEVEL=svh_top_1600 frozen-start``, commit 90864ac). The renaming fails on a DEF of any other design, which
``make LEVEL=svh_top_1600 check-frozen-start-rejects`` shows on the speed grade's own layout. With that start,
``signoff run signoff/svh_top_1600.toml --only frozen --out build/signoff/frozen1600`` passed::

    PASS  frozen       4 of 4 items passed, 283 s

``record`` is not applicable in a run with ``--record``, which wrote the speed grade's rows of
``runs/signoff.csv``.

Figures
-------

=====================================  ==================================================================
figure                                 value
=====================================  ==================================================================
setup slack, func, SS                  +15.3 ps (``cmd_tdata[10]`` into ``u_cmd_in.corners[86]``)
hold slack, func, FF                   +6.5 ps
setup and hold, shift and capture      +346.6 ps and +6.5 ps
setup slack, func, TT and FF           +93.2 ps and +128.0 ps
power on the workload, TT              78.91 mW (macros 53.17 mW, clock 9.08 mW, leakage 2.46 mW)
static IR drop                         1.05% on VDD, 1.24% on VSS
synthesized cells                      79,603 (ceiling 160,000)
cell area                              14,888 um2
wire length                            528,761 um
throughput, workload                   2.5129 Gpixel/s (goal at least 2.5)
first pixel                            22 to 22 cycles
coverage                               99.7% of lines, 99.1% of branches
mutants                                27 of 30 (25 by the bench alone), 16 of 20 in control
DRC                                    clean in the 69 windows of the draw
``rtl``                                125 of 54,727 compare points on random cycles
=====================================  ==================================================================

Power rises from ``svh_top``'s 75.90 mW (r24) to 78.91 mW at the faster clock. It is an estimate, since the memory
views are typical only and the memories take 53.17 mW of it.

The bench alone caught 25 of 30 mutants, under the 85% that binds at a release. The speed grade's own cases (commit
073b463, ``doc/verification.rst``, Speed grade) raised that to 27 of 30 and the control draw to 18 of 20, with the
workload run unchanged.

Own checks
----------

=================================  =============================================================================
check                              result on the build of r33
=================================  =============================================================================
scan shift, netlist                all 16 chains pass, 1,196 bits each through chains of up to 1,132 flops
reset, four-state                  ``reset_tb: PASS``, 1,505 checks
SLVT share                         6.3% of 92,535 cells (limit 35%)
port-register skew                 ``cmd_`` 11.6 ps, ``fill_`` 11.8 ps, ``out_`` 19.3 ps, ``ring_`` 2.2 ps
                                   (limit 30 ps)
latency                            22 to 22 cycles (report of run fn1600)
connectivity                       PASS
memory clock duty                  18 macros at 1.600 GHz, 13,187 core edges
equivalence, final netlist         EQUIVALENT, 125 s, with the three duplicated registers merged
floorplan and scan                 0 failed: 66.2%, 18 macros in place, 16 chains, 17,289 scan flops
duplication                        3 registers, 0 failed
views                              41,463 checks, PASS
=================================  =============================================================================

Not run here: the sign-off with the release bars (r35), and DRC draws other than the default one.
