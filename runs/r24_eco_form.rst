r24: releases 1.2 and 1.2.1 in ECO form, from a clean checkout
==============================================================

A clean clone of commit 7356e9a, with an empty home and an empty build folder, ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` (2 h 0 min 47 s, exit 0). The main line of that commit holds release 1.2 (its RTL, model,
test cases, model test, flow settings and sign-off configuration as at 841dbac), and release 1.2.1 is the ECO
``eco/1.2.1``. The run built release 1.1, the main line and the ECO, signed off both configurations one after the
other with their own ``--out``, and ran the project's own checks on both builds.

Builds (22:10 to 22:25)
-----------------------

``make release-layout RELEASE=1.1`` built release 1.1 from commit 02628af in its own worktree, beside the main line,
for the main line's ``frozen`` check. The main line's stages at eight threads:

==============  ========  ==============  ========
stage           seconds   stage           seconds
==============  ========  ==============  ========
synthesis       22.7      routing         124.7
floorplan       3.4       routed repair   21.4
placement       44.2      leakage         35.8
clock tree      106.7     GDS             20.3
==============  ========  ==============  ========

``make check-digests`` on the main line's build::

    release_digests: final.def (sha256) equal, 01800c42e2d3e3901242dec2fdb99d764bbe14fe7ad4c821a5b918d760409d85
    release_digests: final.gds (gds) equal, 8ed6ca4ede9b53e4f0b1d1499d8d471f8f7951c17fcc5aebd2c4e0d35c2ead67

so the main line rebuilds release 1.2 from the checkout itself to ``releases/1.2.digests``. The scripts changed
since 841dbac that the build runs (``scripts/def2gds.py``, which no longer writes header dates) left it
digest-equal; ``flow/settings.tcl`` is as at 841dbac again, the fix's routing layers having moved to
``eco/1.2.1/eco.mk``.

``make ECO=1.2.1`` then copied the 304 tracked files and the symbolic link of the tree into
``build/eco_1.2.1/src``, applied the six patches of ``eco/1.2.1/eco.mk`` with no fuzz, wrote the copy's design
description, synthesized the patched RTL there (19.7 s; the same netlist, byte for byte, as the revised synthesis of
r21), and ran the fix stage on ``build/svh_top/final.def``: slack 12.4 s, patch table 10.4 s (the same seven
spares of group 27), routing of the 15 patch nets with 98,090 nets held 16.8 s (0 router violations), splice 4.3 s,
final timing and netlist 12.5 s, GDS 19.8 s. ``make ECO=1.2.1 check-digests``::

    release_digests: final.def (sha256) equal, cad21ffbf932f5a62b97b6590f338c9db5b14eaddbc21607d8febe411cc092ab
    release_digests: final.gds (gds) equal, 65bbfd642c94872c04381dafed08248844ae7f5fd57bb4147f84dd5369e8db3d

so the ECO build is release 1.2.1 as recorded in ``releases/1.2.1.digests``. Views and their check: 41,485 checks
on the main line, 41,493 on the ECO (the eight more are the used spares); check-route and memory-clock passed on
both.

Sign-off (22:25 to 23:59)
-------------------------

====================================  ==========  ===============================  =================================
configuration                         minutes     verdict                          checks
====================================  ==========  ===============================  =================================
``signoff/svh_top.toml`` (1.2)        44.5        **SIGNOFF PASS**                 29 passed; antenna, rebuilt,
                                                                                   levels, faults and record N/A
``signoff/svh_top_eco.toml`` (1.2.1)  49.2        **SIGNOFF PASS**                 30 passed; antenna, rebuilt,
                                                                                   levels and record N/A
====================================  ==========  ===============================  =================================

The main line's ``frozen`` passed 4 of 4 items against release 1.1 (ports, pins, pin order, outline). The ECO's
``frozen`` passed 11 of 11 against ``build/svh_top/final.def``: ports, pins, pin order, outline, base layers, M1,
V7, M8, V8, M9, and no name of ``frozen.except`` that matches no change. Its ``goals`` passed 13 of 13, the four of
the limits and the nine of the fix:

==================  =================  ==========================
figure              r24                goal
==================  =================  ==========================
cells_added         0                  at most 0
cells_removed       0                  at most 0
cells_moved         0                  at most 0
cells_resized       0                  at most 0
nets_rerouted       15                 at most 15
power_mw            75.899             at most 76.28
setup_slack_ns      0.015061           at least 0.0144
hold_slack_ns       0.005761           at least 0.0057
wire_length_um      519,050            at most 519,472
==================  =================  ==========================

``faults`` caught both deliberate faults of ``eco/1.2.1/faults`` in the bench's ring run on the patched copy::

    revision_value: caught by bench:run/test=ring,cases=cases: BENCH FAIL, after: BENCH ERROR at 1604.330 ns
        (core cycle 2380): ring read 028: got 00000201, expected 00001201 under mask ffffffff
    revision_address: caught by bench:run/test=ring,cases=cases: BENCH FAIL, after: BENCH ERROR at 1604.330 ns
        (core cycle 2380): ring read 028: got 00000000, expected 00001201 under mask ffffffff

The ECO's ``sdc`` check passed with a note that the design description's flow constraints named the copy's
``constraints/func.sdc`` while the modes name the checkout's (the same file by content); since commit f17a38e the
description keeps the checkout's flow settings and constraints.

Figures against the earlier runs
--------------------------------

Each configuration's report holds 118 figures. Against ``report.json`` of the runs that signed the releases off
before (r17 for 1.2, on a clean checkout of 841dbac; r21 for 1.2.1, on a clean checkout of 18425aa), every figure
is equal, except the RTL simulation time (``rtl_simulation_s``: 1.305 s in r17 and 1.399 s here; 1.387 s in r21 and
1.341 s here). Among them:

================================  ==================  ==================  ==================  ==================
figure                            1.2, r17            1.2, r24            1.2.1, r21          1.2.1, r24
================================  ==================  ==================  ==================  ==================
setup slack, func, SS             +14.5 ps            +14.5 ps            +15.1 ps            +15.1 ps
hold slack (worst mode, FF)       +5.75 ps            +5.75 ps            +5.76 ps            +5.76 ps
power on the workload             75.899 mW           75.899 mW           75.899 mW           75.899 mW
wire length                       518,953 um          518,953 um          519,050 um          519,050 um
synthesized cells                 78,123              78,123              78,558              78,558
placed cells                      91,020              91,020              91,020              91,020
rtl compare points on random      120                 120                 123                 123
mutants, all / control            29/30, 19/20        29/30, 19/20        29/30, 19/20        29/30, 19/20
================================  ==================  ==================  ==================  ==================

With ``--record`` both runs wrote their 18 recorded figures to ``runs/signoff.csv``: the rows of ``svh_top`` came
out unchanged from r17's, and the rows of ``svh_top_eco`` are new, with the values of r21.

Own checks (23:59 to 00:12)
---------------------------

On the main line's build: the reset bench, the scan shift of the final netlist (16 chains, all bits matched),
check-slvt (3.3%), check-port-clock, check-latency, check-connectivity, macro-duty (13,113 core edges in both
windows), check-floorplan, check-duplication (25 registers) and the equivalence check of the final netlist (73 s),
all passed. On the ECO's build: the model tests of the patched copy (19 passed), the same checks of ``verify`` on
the copy's RTL and the ECO's layout, the equivalence check (77 s), compare-wiring (the 15 patch nets, all listed)
and compare-masks (M2 to M7 and V1 to V6), all passed.

Side by side
------------

The sign-off runs were first tried side by side, before r24: two whole runs of ``signoff/svh_top.toml`` with ``-j
7`` each on the build of release 1.2.1 in a clean clone of 18425aa, started at 21:55:23. Memory in use rose to
44,214 MB with 4,115 MB available at 22:02:44, and one run was stopped to keep the machine from running out; a single
run at seven cores then held about 22 GB. ``make signoff`` therefore runs the configurations one after the other by
default (``SIGNOFF_SIDE_BY_SIDE=0``).

A patch that no longer applies
------------------------------

``make check-eco-rejects`` copies the main line's tree, moves ``ADDRESS_MANUAL`` in ``rtl/svh_regs.sv`` to
8'h11 as a later change might, and applies the patches of ``eco/1.2.1`` to that copy. In the working folder at
commit 7356e9a it stopped, as it must::

    eco_tree 1.2.1: FAIL eco/1.2.1/rtl.patch no longer applies to this tree; the main line has changed where it
    reaches, so the patch must be made again on the main line's files. patch said:
        checking file rtl/svh_regs.sv
        Hunk #2 FAILED at 54.
        1 out of 3 hunks FAILED
    check-eco-rejects: the patch that no longer applies stopped the copy, as it must

Release 1.2.1 from its own commit
---------------------------------

``make release-layout RELEASE=1.2.1`` ran in the working folder at commit 7356e9a, beside r24's build phase. It
built release 1.2.1 from commit 18425aa, which rebuilt 1.2 from 841dbac inside it, and both matched their digests::

    release-layout: release 1.2 equals the released layout
    release-layout: release 1.2.1 equals the released layout
