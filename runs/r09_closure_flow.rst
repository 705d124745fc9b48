r09: index fixes, port-register skew and the ECO stage
======================================================

Flow runs at eight threads with ``make route`` and trial runs of the ECO stage on the routed database of the same
commit (``flow/eco.tcl`` run alone on a copy of ``5_route.odb``). They take the RTL index fixes of 9ff18ce and
cd207b0 through the flow and close the port-register skew that r08 left open.

Index fixes
-----------

With the zero word for a queue pointer past the store (9ff18ce), the path from ``out_tready`` to ``head_word`` grew
to 13 cells, because synthesis put the select of the queue head behind the store's read multiplexer. The tree
step's repair ended at -63.7 ps on that path, and the final layout missed setup at SS by 27.3 ps. The old netlist
had 54.7 ps to spare from ``out_tready``. With the read index clamped to the store instead (cd207b0), the repair
after the tree ended at +8.8 ps and routing at +27.5 ps. The equivalence job of the final netlist passes with an x of
the RTL taken as free (80 s at eight threads).

ECO stage
---------

The hold repair on the routed design also padded 1,294 narrowly met endpoints with 1,077 buffers, although fast
corner hold was already +6.3 ps. Routing them again changed 1,300 nets and cost 27 ps of setup on met datapath
paths (-0.6 ps before the reroute, -27.3 ps after it). The ECO stage now repairs hold only on a miss, in up to
three rounds that stop when a round gains nothing.

Port-register skew
------------------

The port-clock table of ``make check-port-clock`` was written without reading back the extracted parasitics, so
it timed the clock with no wire load. It now writes and reads the SPEF. Read again on the layout of 97ebafc:

=============  ===================  ===================
interface      without wires (r08)  with wires
=============  ===================  ===================
``cmd_``       under 30 ps          31.0 ps
``fill_``      32.2 ps              17.2 ps
``out_``       33.2 ps              36.1 ps
``ring_``      under 30 ps          2.7 ps
=============  ===================  ===================

The cause is the leaves, which routing spreads further than the tree's wire estimate: the arrivals of each port
register at the tree step and after routing correlate by 0.91 to 0.95, but routing widens the spread of ``out_``
about 1.6 times. Three fixes were tried:

1. A clock buffer before the early port registers at the tree step, on estimated wires. One buffer added about
   30 ps, which overshot the latest register, so the next round found more early registers (``cmd_`` from 20.6 to
   28.5 ps after one round). Dropped.
2. The same on the routed database, on extracted wires. Moving part of a leaf's registers made the rest of that
   leaf earlier, and the moved ones overshot again: ``out_`` read 34.6 ps after two rounds. Dropped.
3. Swapping the threshold-voltage flavour of the leaf driver of an interface's earliest registers (slower) or
   latest ones (faster), measured on the extracted wires, kept only where the widest spread narrows and the slew
   stays within 55 ps (``tune_port_leaves`` in ``flow/clock_skew.tcl``). The cell keeps its outline and pins, so
   no wire changes. Kept.

With the third fix on the clamped RTL, one swap (``clkbuf_leaf_85_core_clk`` from LVT to SLVT) took the widest
spread at SS from 28.3 to 23.5 ps, and setup and hold were unchanged::

    skew: widest port interface spread 28.3 ps before tuning
    skew: clkbuf_leaf_85_core_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, widest spread 23.5 ps

``make check-port-clock`` on the final layout that the flow of commit 79169af builds:

=============  =========  =========
interface      skew       verdict
=============  =========  =========
``cmd_``       18.8 ps    PASS
``fill_``      16.0 ps    PASS
``out_``       23.2 ps    PASS
``ring_``      2.1 ps     PASS
=============  =========  =========

Duplication and hold
--------------------

``make check-duplication`` then failed on the clamped layout: two copies had made their pairs worse at ``D``
(+21.8 to -2.4 ps and +23.3 to -145.0 ps at placement), because each took 17 of 18 loads far from the register's
driver. The duplication step now takes such copies back (22 of 24 kept). On the layout that followed, fast-corner
hold was met by 0.4 ps at one scan input (``g_lane[1].u_lane.store_words[8][6]``) and 2.6 ps at another
(``u_ring.ring_out_valid``), under the flow's 5 ps margin. The ECO stage now puts a buffer before each such endpoint
whose setup leaves room, in its first round, instead of running the router's own hold repair::

    skew: hold pad before g_lane[1].u_lane.store_words[8][6]$_DFFE_PP_/SI, hold slack 15.2 ps
    skew: hold pad before u_ring.ring_out_valid$_DFF_P_/SI, hold slack 16.0 ps
    eco_1: ss setup worst 24.8 ps, tns 0.0 ps
    eco_1: ff hold worst 6.2 ps, tns 0.0 ps

(The slacks after each pad are estimates before the round's routing; the extracted figure is the last line.)

Final layout
------------

==========================  ==============  ==============  ==================
figure (flow's own timing)  index fix only  clamped index   copies taken back,
                                                            hold pads
==========================  ==============  ==============  ==================
setup, SS, after the tree   -63.7 ps        +8.8 ps         +7.8 ps
setup, SS, routed           -33.8 ps        +27.5 ps        +24.8 ps
setup, SS, final            -27.3 ps        +27.5 ps        +24.8 ps
hold, FF, final             +6.4 ps         +6.0 ps         +6.2 ps
widest port spread, SS      not tuned       23.5 ps         18.1 ps
placed and routed cells     91,251          90,269          89,296
SLVT share                  8.0%            8.8%            16.1%
==========================  ==============  ==============  ==================

The widest port spread is the ECO stage's own reading (late arrivals at SS). With the duplication change the leaves
of the port registers came out within the 20 ps target, so no leaf was swapped. The trial of the ECO stage alone and
the whole ``make route`` gave the same figures on each commit. The layout of the last column, built by the flow of
commit 430d76a, is the one that sign-off run r10 judges.
