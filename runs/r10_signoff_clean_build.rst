r10: whole sign-off from a clean checkout and an empty build
============================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean checkout of commit 430d76a, with an empty home and an
empty build folder: the flow from synthesis to the ECO stage, the GDS, the hand-off views and their check, ``make
check-route``, then ``signoff run signoff/svh_top.toml --record`` and the project's own checks. One run, 57 minutes
in all. Verdict **SIGNOFF PASS**: 28 checks passed, 6 did not apply (no frozen start, no antenna rules in the kit, no
committed views, no hardened sub-block, no planted fault, and the record was written rather than compared). The
figures went to ``runs/signoff.csv``. The report's last lines::

    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS svh_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =============  =============
figure                         r08            r10
=============================  =============  =============
setup slack, func, SS          +19.1 ps       +22.4 ps
hold slack, func, FF           +6.6 ps        +6.1 ps
hold slack, func, SS           +13.8 ps       +14.3 ps
setup slack, shift, SS         +410.9 ps      +396.0 ps
hold slack, shift, FF          +6.6 ps        +6.1 ps
static IR drop (VSS)           2.15%          1.64% (11.5 mV)
port skew (sign-off, SS)       33.5 ps        13.1 ps
clock latency (mean, SS)       278.3 ps       267.7 ps
DRC markers judged             0              0
power on the workload          199.4 mW       199.6 mW
synthesized cells              78,567         77,924
placed cells                   90,310         89,296
SLVT share                     8.5%           16.1%
rtl compare points on random   2,284          112
coverage, lines / branches     99.8% / 99.6%  99.7% / 99.1%
mutants, all / control         28/30, 19/20   29/30, 19/20
=============================  =============  =============

The rtl check now proves all but 112 of its 54,750 compare points; the rest passed 64 random runs of 20,000 cycles.
Coverage and mutants count the design's bench and the fault runs (``[[extra_bench]]``). The design's bench alone
reaches 99.7% of lines, 99.1% of branches, 93.3% of all mutants and 95% of the control mutants, which is what binds
at a release.

Worst paths
-----------

From sign-off's own reports (``build/signoff/full/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 34 34 10

   * - mode
     - corner
     - check
     - start
     - end
     - slack
   * - func
     - SS
     - setup
     - ``cmd_tdata[103]`` (port)
     - ``u_cmd_in.corners[64]``
     - +22.4 ps
   * - func
     - SS
     - setup
     - ``out_tready`` (port)
     - ``g_lane[0].u_lane.head_word[18]``
     - +23.2 ps
   * - func
     - SS
     - setup
     - ``cmd_tvalid`` (port)
     - ``u_cmd_in.launch[1]``
     - +24.3 ps
   * - func
     - FF
     - hold
     - ``top_7[11]`` of lane 1's ``u_bilinear_b.g_channel[0]``
     - ``bottom_7[4]`` of the same channel (scan input)
     - +6.1 ps
   * - func
     - FF
     - hold
     - ``bottom_7[3]`` of lane 0's ``u_bilinear_a.g_channel[1]``
     - ``top_upper_6[3]`` of ``g_channel[2]`` (scan input)
     - +6.2 ps
   * - func
     - FF
     - hold
     - ``ring_in_data[23]`` (port)
     - ``u_ring.stage_data[1][23]``
     - +7.8 ps
   * - shift
     - SS
     - setup
     - ``u_ring.req_address[21]``
     - ``u_regs.access_address[5]``
     - +396.0 ps
   * - shift
     - FF
     - hold
     - as in func
     - as in func
     - +6.1 ps

What limits each:

* Functional setup at SS is limited by the input ports. The command and pixel-output interfaces leave 340 ps and
  270 ps of the 673.4 ps period outside the block, counted from the registers' mean clock arrival, and the paths
  from ``cmd_tdata`` and ``cmd_tvalid`` into the command decode and from ``out_tready`` into the queue head's select
  use the rest. The internal datapaths have more slack than these.
* Hold at FF is limited by the flow's hold margin of 5 ps: the worst endpoints are scan inputs between neighbouring
  flops of the bilinear and gain stages, which the tree step repaired up to that margin, and the ring input
  ``ring_in_data``, whose minimum input delay is zero.
* Shift setup at SS is limited by the bound of one core period on the ring-to-core crossing (request address and
  data into ``u_regs``), which holds in every mode; the scan paths themselves have over 2 ns at the 5 ns shift
  period.
* Shift hold at FF is the functional hold: both modes share the clock tree, the derates and the uncertainty.

Own checks
----------

After sign-off, ``make signoff`` ran the project's own checks on the same build, and each passed:

============================  ==============================================================
check                         result
============================  ==============================================================
``check-views``               22,820 checks across the views (manifest of commit 430d76a)
``check-route``               0 router violations, setup +24.8 ps at SS, hold +6.2 ps at FF
``check-scan``                all 16 chains shifted through on the final netlist
``check-slvt``                16.1% of 89,296 standard cells, limit 35%
``check-port-clock``          ``cmd_`` 17.3, ``fill_`` 10.6, ``out_`` 14.2, ``ring_`` 1.9 ps,
                              limit 30 ps
``check-latency``             first pixel after 22 to 22 cycles
``check-connectivity``        no supply pin off its net, no signal net without wires
``check-floorplan``           0 failed
``check-duplication``         22 registers, 0 failed
``check-equivalence``         equivalent, 53 s, with 22 copies merged back first
============================  ==============================================================

DRC windows
-----------

The deck ran on 69 of the die's 345 windows, with no marker. Six more draws on the same layout, ``signoff run signoff/svh_top.toml --only drc --seed N`` for N from 2 to 7 (on
the build of r10, each with its own ``--out``), were clean as well. Together the seven draws judged 240 of the 345
windows; the other 105 were not checked. The map shows the windows by column (west to east, about 9.9 um each) and
row (south to north, about 9.5 um each): the digit is the draw that judged a window (1 for r10, 2 to 7 for the
seeds), ``*`` a window that more than one draw judged, and ``.`` a window that no draw judged::

         col 01234567890123456789012
    row 14   .7.**....*.6.*.*3.**7.1
    row 13   1*.5*.7..3*.**.2..*....
    row 12   .6.4*..*.*..31.*7.*5.*7
    row 11   .*.**..*.*2.57.*..**.*.
    row 10   ..*6*1.*6*254****6.**1.
    row  9   .*4*7*35*5**3..********
    row  8   6*1*2*6**.4**.**.*7*6*7
    row  7   ********5..2*.**5****4.
    row  6   .3**5***3.2**.5***..17*
    row  5   51****25..3*..1*6.*****
    row  4   2*6**7**4.**....**3***1
    row  3   .362.****.*...*****1**3
    row  2   .**3*6*2*..4...5***.***
    row  1   .*2.***12.......**..**1
    row  0   .*145*73*..*..73**.4*.5
