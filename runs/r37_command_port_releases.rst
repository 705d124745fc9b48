r37: releases 1.5, 1.6 and 1.7, the command port mended on all three macros
=============================================================================

The command input held a beat 4 without ``cmd_tlast`` until its header's last-beat conditions were met, because the
register that drives ``cmd_tready`` decided the beat-4 slot on the header's discard and launch terms alone. Where the
header named a fill packet that never came, the port stopped for good. Commit e0acc0c adds the term "beat 4 waiting
with ``cmd_tvalid`` high and ``cmd_tlast`` low" to the register's input, in the RTL that the three macros share. The
change moves the base layers, so each macro was laid out again from the RTL and signed off, as releases 1.5
(``svh_top``), 1.6 (``svh_one_lane``) and 1.7 (``svh_top_1600``). The main line took in release 1.2.1's ``REVISION``
(commit 142075f) with the value 0x0000_1500, and the levels' patches were rebased on it with 0x0000_1600 and
0x0000_1700.

Testbench
---------

The ``errors`` case gained a mis-framed command on lane 0 (commit 56e52c6): beats 0 to 3 and beat 4 without
``cmd_tlast``, then a sixth beat with it, whose header names packet 7 for slot 0 while the slot's completed packet
is 4. Packet 7 is never sent. The bench's command monitor now requires every beat 4 without ``cmd_tlast`` to be taken
within 4 cycles (commit 548a959). On the RTL before e0acc0c the run fails on ``svh_top``::

    BENCH ERROR at 1832.943 ns (core cycle 2720): beat 4 without cmd_tlast not taken within 4 cycles (header 7fe00f1d80888050)
    beat 4 without cmd_tlast taken after 252 cycles
    BENCH ERROR at 2013.575 ns (core cycle 2988): beat 4 without cmd_tlast not taken within 4 cycles (header 00000000108e7f00)
    BENCH ERROR at 32279.330 ns (core cycle 47892): poll of 024 for 00000006 under mask 0000ffff timed out
    watchdog: no transfer for 20000 core cycles
    BENCH FAIL

The first error is the older malformed command of the case, whose packets are complete: its beat 4 waited 252 cycles
for lane 0's previous block. The second is the new one, never taken. The derivative gives the same lines, and the
speed grade the same at cycles 2648 and 2916. On the mended RTL every configuration prints ``2 beats 4 without
cmd_tlast taken, longest wait for cmd_tready 1 cycles`` and passes all 12 runs. The fault ``framing_wait`` takes the
new term out again, and sign-off's ``faults`` check on each configuration saw it fail ``errors`` with the first line
above.

Layout
------

Each macro went through the whole flow from the RTL with its release's floorplan, pins, macros and settings, at eight
threads:

=====================================  ====================  ====================  ====================
flow figure                            ``svh_top``           ``svh_one_lane``      ``svh_top_1600``
=====================================  ====================  ====================  ====================
synthesized cells                      78,192                47,687                79,528
utilization at the floorplan           65.9%                 65.9%                 66.1%
setup after the tree and repair, SS    -1.8 ps               +18.9 ps              +0.2 ps
setup at global route, SS              -8.9 ps               +15.2 ps              +1.1 ps
router violations                      0                     0                     0
final setup at SS, hold at FF          +15.0 ps, +6.5 ps     +15.1 ps, +8.2 ps     +15.0 ps, +8.4 ps
final cells, SLVT share                90,402, 4.2%          55,006, 4.0%          93,319, 6.5%
flow time, stages 1 to 7               330 s                 211 s                 309 s (first pass)
=====================================  ====================  ====================  ====================

The routed repair stage and leakage recovery closed each macro, and the flow figures of the table are the flow's own
timing. The first pass of the speed grade used the shift-mode hold margin of 5 ps. Its views then timed ``core_rst_n``
1.0 ps short of its hold budget at FF in shift and capture, and ``make LEVEL=svh_top_1600 check-views`` failed 2 of
41,468 checks::

    check_views: FAIL core_rst_n misses its shift budget at FF: hold margin -1.0 ps
    check_views: FAIL core_rst_n misses its capture budget at FF: hold margin -1.0 ps

The derivative had met the same miss in run r28 and repairs shift-mode hold to 12 ps. The speed grade now does the
same (commit 0b5f2c3), and its second pass passed all 41,468 checks. ``make release-layout`` rebuilt release 1.5 from
commit 84b32e7, release 1.6 from the same commit and release 1.7 from commit 0b5f2c3, each to its
digests.

``make port-paths`` times the path that the mend widened, from ``cmd_tlast`` and ``cmd_tvalid`` into the
``cmd_tready`` register, on each final layout at SS with the views' parasitics: +15.6 ps on ``svh_top``,
+33.4 ps on ``svh_one_lane`` and +15.3 ps on ``svh_top_1600``. The ``cmd_`` port budgets are those of every
earlier release, and sign-off's slack items time them with the rest.

Sign-off
--------

``signoff run signoff/NAME.toml --record --out build/signoff/OUT`` on each configuration, one after the other, in the
working folder:

=====================================  ====================  ====================  ====================
figure                                 ``svh_top``           ``svh_one_lane``      ``svh_top_1600``
=====================================  ====================  ====================  ====================
verdict                                SIGNOFF PASS, 30      SIGNOFF PASS, 29      SIGNOFF PASS, 30
setup slack, func, SS                  +14.9 ps              +18.2 ps              +13.3 ps
hold slack, func, FF                   +5.9 ps               +7.3 ps               +7.6 ps
setup and hold, shift and capture      +371.3, +5.9 ps       +414.1, +7.3 ps       +325.2, +6.3 ps
power on the workload, TT              76.10 mW              45.83 mW              78.85 mW
static IR drop, VDD and VSS            0.88%, 1.20%          0.95%, 1.05%          1.40%, 1.42%
synthesized cells                      78,174                47,677                79,510
cell area                              14,735 um2            8,967 um2             14,959 um2
wire length                            534,674 um            284,526 um            532,008 um
throughput, workload                   2.3323 Gpixel/s       1.4448 Gpixel/s       2.5129 Gpixel/s
first pixel                            22 to 22 cycles       22 to 22 cycles       22 to 22 cycles
coverage, lines and branches           99.7%, 99.1%          99.5%, 99.0%          99.7%, 99.1%
mutants, all and control               29/30, 19/20          28/30, 18/20          29/30, 18/20
``rtl``, points on random cycles       129 of 54,775         87 of 34,369          131 of 54,742
DRC windows judged, share of wire      69 of 345, 24.8%      46 of 228, 28.3%      69 of 345, 24.6%
``frozen``                             4 of 4                (no start)            4 of 4
``faults``                             3 of 3                4 of 4                3 of 3
run time                               about 47 min          about 23 min          about 47 min
=====================================  ====================  ====================  ====================

The worst setup path of ``svh_top`` runs from ``out_tready`` to a head word, and that of the speed grade from
``fill_tvalid`` to ``u_fill_in.first_beat``. ``record`` is not applicable in a run with ``--record``, which wrote each
configuration's rows of ``runs/signoff.csv``.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` on the same builds, after the rows of
``runs/signoff.csv`` were written:

=====================================  ====================  ====================  ====================
figure                                 ``svh_top``           ``svh_one_lane``      ``svh_top_1600``
=====================================  ====================  ====================  ====================
verdict                                SIGNOFF PASS, 31      SIGNOFF PASS, 30      SIGNOFF PASS, 31
``record``                             20 of 20              20 of 20              20 of 20
mutants by the bench alone             27/30, 19/20          26/30, 18/20          27/30, 18/20
=====================================  ====================  ====================  ====================

The survivors by the bench alone are those that ``doc/verification.rst`` explains for each configuration.

Own checks
----------

=============================  ===========================  ===========================  ===========================
check                          ``svh_top``                  ``svh_one_lane``             ``svh_top_1600``
=============================  ===========================  ===========================  ===========================
scan shift, netlist            16 chains, 1,197 bits each   16 chains, 770 bits each     16 chains pass
reset, four-state              PASS, 1,505 checks           PASS, 1,505 checks           PASS
SLVT share                     4.2%                         4.0%                         6.5%
port-register skew             16.4 ps (``fill_``)          13.4 ps (``cmd_``)           17.0 ps (``out_``)
latency                        22 to 22                     22 to 22 cycles              22 to 22
memory clock duty              13,113 edges, PASS           12,564 edges, PASS           13,187 edges, PASS
equivalence, final netlist     EQUIVALENT, 106 s            EQUIVALENT, 34 s             EQUIVALENT, 125 s
floorplan and scan             0 failed                     0 failed, 65.9%              0 failed, 66.1%
duplication                    19 registers                 9 registers                  8 registers
views                          41,479 checks                37,079 checks                41,468 checks
=============================  ===========================  ===========================  ===========================

Connectivity passed on each. ``make verify-rejects`` passed on ``svh_top`` (its bench rejects run on the sign-off
run's bench binaries). ``make LEVEL=svh_one_lane check-level-rejects``, ``make LEVEL=svh_top_1600
check-level-rejects`` and ``make LEVEL=svh_top_1600 check-frozen-start-rejects`` stopped their bad inputs.

``.ci/run`` (``make ci``) passed on a clean clone of commit 2947a24 with an empty home in 1,429 s, every step with
it, and rebuilt the three layouts to their digests (``release_digests: final.def (sha256) equal`` for each).

Not run: DRC draws other than the default, ``make signoff`` from a clean checkout, and the ECO of release 1.2.1,
which stays at commit 1362230.
