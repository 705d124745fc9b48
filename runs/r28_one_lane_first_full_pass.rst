r28: first full pass of the one-lane derivative
===============================================

``make LEVEL=svh_one_lane final NUM_CORES=8`` in the working folder, four times from the floorplan or the clock
tree on, each through detailed routing, the timing repair on the routed layout, leakage recovery and the GDS. The
flow inputs of the first three passes are those of commits 4ba6c19 and dc1bb68; the fourth is commit 54c0360 on
the derivative's final RTL.

First pass: V8 violations beside a statistics memory
----------------------------------------------------

Timing closed in the first pass, but detailed routing ended with 160 violations, all on V8::

    Violations left: 128 Cut Spacing on V8, 32 Cut Short on V8.
    route: 160 router violations

They stood in four columns at x = 61.86 to 62.20 um, every 10.8 um from y = 3.8 to 79.4 um, that is on each M8
strap over the east statistics memory, 1.1 um east of its edge (60.80 um). The grid generator had drawn those M8
straps past the memory to x = 62.27 um, to reach the M9 strap pair whose west strap starts 0.67 um east of the
memory, and put V8 cuts there. Under the same M9 strap the rails' M2 to M9 via stacks have V8 cuts of their own,
and the two sets clashed. In the block every M9 pair lies either inside a statistics memory or at least 3.6 um clear
of one, and no such strap was drawn.

The M9 pairs follow the bank columns, so the memories moved instead. The centre that keeps every pair at least 0.85
um inside a memory or 3.07 um clear of it, with the west memory 1 um from the core's edge (its keep-out, so that no
sliver of row is left), is x = 28.72 um with a 22 um gap (``flow/svh_one_lane.tcl``). The second pass routed with no
violation.

Later passes
------------

The third pass placed the pins from the derivative's pin table, written from the second pass
(``make LEVEL=svh_one_lane pin-table``). Every pin and every figure came out as in the second pass.

The views of the third pass failed one check: the timing models leave the reset pin 1.1 ps short of its hold budget
at FF in shift and capture modes::

    check_views: FAIL core_rst_n misses its shift budget at FF: hold margin -1.1 ps
    check_views: FAIL core_rst_n misses its capture budget at FF: hold margin -1.1 ps

The models time a port from the registers' mean clock arrival with the mode's derates on it, while the flow's shift
repair aimed at 5 ps on the registers' own arrivals, and the reset pin reaches the synchronizers and, through the
scan bypass, every reset register. The derivative's shift repair aims at 12 ps (``shift_hold_margin``), and the
fourth pass passes every view check (37,082).

======================  ===============  ===============  ===============
figure                  first pass       second pass      fourth pass
======================  ===============  ===============  ===============
memories' centre, gap   33.0 um, 20 um   28.72 um, 22 um  28.72 um, 22 um
router violations       160 (V8)         0                0
setup SS                +15.0 ps         +15.0 ps         +15.0 ps
hold FF                 +7.3 ps          +5.2 ps          +7.5 ps
hold SS                 +24.4 ps         +20.8 ps         +26.2 ps
cells                   55,437           54,990           55,258
SLVT share              3.3%             3.4%             3.2%
stage times, 8 threads  231 s            183 s            250 s
======================  ===============  ===============  ===============

The fourth pass is also the first on the final RTL, whose output merge ties lane 1's half of the beat. Its stage
times were 17 s (synthesis), 2 (floorplan), 31 (placement), 53 and 9 (clock tree and shift repair), 75 (routing),
23 (routed repair), 26 (leakage recovery) and 14 (GDS). The clock tree stage began at -62.9 ps of setup slack at
SS and repaired it to +14.8 ps, and global routing read +16.9 ps.
