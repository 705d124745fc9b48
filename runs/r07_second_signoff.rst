r07: second whole sign-off
==========================

``signoff run signoff/svh_top.toml --record`` on the layout of commit 85ba2c9 (flow at eight threads), one run,
46 minutes. Verdict SIGNOFF FAIL with 27 checks passed and one failed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  structure    7 of 7 items passed
    FAIL  drc          rule/M6.W.2: 102 of 'Max. vertical width of M6 : 640nm' at (49.28, 106.88) ...

Every fix of r06 held. The main figures:

=============================  ==============  =============
figure                         r06             r07
=============================  ==============  =============
setup slack, func, SS          +29.1 ps        +19.7 ps
hold slack, worst (FF)         -47.6 ps        +5.6 ps
                               (shift, SS)
static IR drop                 5.82%           1.88%
port-register skew             not read        25.8 ps
clock latency (mean, SS)       not read        272.6 ps
power on the workload          197.4 mW        198.1 mW
placed cells                   89,175          89,714
=============================  ==============  =============

The DRC markers sit on the M8 straps over the banks (y = 106.88, 117.68 and 128.48 um). The new macro grid joins
its M5 columns to M8 through stacks of 14 cuts along the 1.6 um strap, so the M6 landing of each stack was 1.6 um
tall against a maximum of 640 nm. Those stacks now take at most four rows of cuts (396 nm), like the core grid's
rail stacks. The deck ran on 69 of the die's 345 windows, as sign-off draws them, so a clean DRC result covers those
windows only.
