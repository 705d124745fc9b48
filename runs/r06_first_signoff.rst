r06: first whole sign-off
=========================

``signoff run signoff/svh_top.toml`` on the routed layout of r05 (commit 1cc2ba3), one run, 45 minutes. Verdict
SIGNOFF FAIL: 20 checks passed, 9 failed, 5 not applicable. The report's summary::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  structure    unread_input: 27 unread inputs not listed under [[allow]]: cmd_tdata[115], ...
    FAIL  grid         connected/VSS: 90 pins and shapes are cut off: g_lane[1]...g_slot[1]...g_bank[0]...
    FAIL  macros       supply/fakeregfile_128x64: 2 faults
    FAIL  lvs          opens: 1 of 97012 nets open: VSS
    FAIL  electrical   port_buffers: 9 ports meet logic with no buffer or pad between
    FAIL  slack        hold/shift/SS: -0.047563 ns, core_rst_n to u_core_reset.first_stage/D; 2 endpoints
    FAIL  drc          rule/M7.W.2: 2479 of 'Max. horizontal width of M7 : 640nm'
    FAIL  ir           drop/VDD: 5.8154 % (at most 3), 40.7 mV at g_lane[0]...g_slot[1]...g_bank[3]
    ERROR record       runs/signoff.csv has no row for svh_top

Functional timing passed at every corner: setup slack +29.1 ps at SS and no hold miss in ``func``. Power on the
workload was 197.4 mW.

Causes and fixes
----------------

``structure``: the 27 bits are the command bits that every beat ignores (header bits 63 and 115 to 127, and
bits 83 to 95 of a corner's upper half). They are listed under ``[[allow]]`` with that reason.

``grid``, ``macros``, ``lvs``: the grid generator had dropped every M4 to M8 via of VSS on two banks of lane 1,
slot 1, as the generator warned in the floorplan log. Back-to-back banks stand 152 nm apart, and the 0.5 um halo of the macro
grid made the grids of neighbouring banks overlap. The halo is now 50 nm, and the floorplan log has no dropped
via.

``electrical``: nine ports reached logic directly. Placement now buffers every data port before repair.

``slack``: in shift mode the reset pins reach the reset synchronizers' first stages with no input delay, and
functional repair never sees those paths. A shift-mode hold repair now follows the clock-tree stage in a
session of its own.

``drc``: the core grid's stacks from the M2 rails to the M9 straps had 14 cuts across each strap, so their M7
landings were 1.5 um wide against a maximum of 640 nm. They now take at most four cuts (374 nm).

``ir``: the drop was at the banks, whose whole current (3.2 mA) passed through single M5 to M6 cuts of the
M4 to M8 stacks (the current file shows 2.4 mA in one cut of 11.8 ohm). The macro grid now has narrow M5
columns across every M4 supply pin of a macro, joined to M8 by stacks of 14 cuts.

``record``: the figures are recorded with ``--record`` once the run is clean enough to keep.
