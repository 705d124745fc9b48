r12: memory clock gating through the flow
=========================================

Flow runs at eight threads (``make gds``) on commits e47ff7f and ee3f04b, with the RTL that gates every macro clock
pin with its access. They place the 34 memory clock gates, balance them in the clock tree and measure the power
that the gating gives on the workload.

Reason
------

Release 1.0 drew 199.6 mW on the workload (run r10, and again on a clean build of 6df8162 by ``signoff run
signoff/svh_top.toml --only power``). Sign-off's instance table (``power/instances.tsv``) put 7.98 mW of internal
power into every tile bank and 3.99 mW into every statistics memory, whether or not the macro was accessed in a
cycle, and the limits add 2.0 and 2.5 mW a macro for the IR analysis. The memory views charge 1.345 pJ on every
edge of every clock pin, so 136 mW of the figure was clock-pin energy of the 18 macros.

Gate placement and the tree
---------------------------

The first runs kept the 1.0 scheme for the macro clocks: the gates were taken off the clock before the tree was
built and then hung on the tree net whose arrival plus the gate's delay met the registers' mean arrival. That
scheme does not fit a clock gate.

=================================  ======================  =================================  ==============
run                                gate                    macro pin against registers (SS)   final (SS/FF)
=================================  ======================  =================================  ==============
hung by hand, first try            ICGx1 (as in the RTL)   +65 to +230 ps (197 ps a gate)     not routed
hung by hand, 35 ps estimate       ICGx4                   -6 to +87 ps                       +24.8 / +5.7
hung by hand, reach and 65 ps      ICGx4                   -38 to +73 ps                      +39.3 / +6.0
on the tree (kept)                 ICGx4                   -1.2 to +7.2 ps                    +13.5 / +5.4
=================================  ======================  =================================  ==============

An ICGx1 driving a macro pin (25 fF) took 197 ps at SS, so the gate is swapped to ICGx4 at the tree step, which
takes 62 to 70 ps with the pin beside it. That is 30 ps more than the buffer that fed each macro at 1.0, and it
falls between two levels of the tree: the nets arrive at 244 to 255 ps and then at 296 to 311 ps, with nothing in
between near most banks. Hung by hand, the gates either took a far net, whose long wire slowed a trunk and every
register below it, or came out up to 87 ps late. Up to four passes of measuring and moving did not converge. Late
macro clocks cost hold buffers (91,252 cells in the second row, against 89,296 at 1.0).

Left on the clock, the gates are balanced by the tree builder, which counts the delay behind a clock gate. At the
tree step every macro pin arrived within -1.2 to +7.2 ps of the registers' mean (345.5 ps). After routing,
``make memory-clock`` reads each pin against the registers that drive its macro: the pins arrive at 317 to 329 ps
and their registers' means lie at 315 to 321 ps. Each macro is clocked between 0.3 ps before and 13.6 ps after the
mean of its own registers. The gate enables have at least 115.8 ps of setup slack at SS and 89.0 ps of hold slack at
FF.

Power
-----

Sign-off's power check on the layout of the third row (``--only power``, commit e47ff7f) gave 76.6 mW. The memory
views' prediction from the clock-pin duties of ``make macro-duty`` is 52.2 mW of macro power, and sign-off's
instance table gives 52.3 mW, so the two agree within 0.2%.

=============  =======  ===========
group (mW)     r10      r12 (third)
=============  =======  ===========
macro          175.1    52.3
clock          8.5      8.1
sequential     9.5      9.5
combinational  6.3      6.5
leakage        0.2      0.2
total          199.6    76.6
=============  =======  ===========

The table comes from ``scripts/power_table.py`` on the two runs' instance tables. Standard-cell leakage is at TT,
sign-off's power corner, and the macros' leakage and fixed shares are in their row.

Not done here
-------------

These are flow runs and a power run only. The whole sign-off of the kept flow is run r13.
