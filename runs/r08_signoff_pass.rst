r08: whole sign-off passes
==========================

``signoff run signoff/svh_top.toml --record`` on the layout that the flow built at commit 97ebafc with eight
threads, one run, 44 minutes. Verdict **SIGNOFF PASS**: 28 checks passed, 5 did not apply. The figures went to
``runs/signoff.csv``. The report's last lines::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS svh_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =============  =============
figure                         r07            r08
=============================  =============  =============
setup slack, func, SS          +19.7 ps       +19.1 ps
hold slack, func, FF           +5.6 ps        +6.6 ps
hold slack, func, SS           +15.1 ps       +13.8 ps
setup slack, shift, SS         +439.2 ps      +410.9 ps
static IR drop                 1.88%          2.15%
port skew (sign-off)           25.8 ps        33.5 ps
clock latency (mean, SS)       272.6 ps       278.3 ps
DRC markers judged             102            0
power on the workload          198.1 mW       199.4 mW
placed cells                   89,714         90,310
SLVT share                     21.8%          8.5%
=============================  =============  =============

The four-row limit on the macro grid's stacks removed the M6 markers, and the drop rose from 1.88% to 2.15%, still
within the 3% limit. The deck ran on 69 of the die's 345 windows. Two more draws on the same layout,
``signoff run signoff/svh_top.toml --only drc --seed 2`` and ``--seed 3``, were clean as well; windows outside the
three draws were not checked.

The project's own check of the port registers (``make check-port-clock``) reads 33.2 ps of skew at ``out_`` and
32.2 ps at ``fill_`` on this layout, over the 30 ps that the flow gives the clock tree as its bound, while sign-off's
``clocks`` check passes with its own bound. That miss stands in ``signoff/pending``.
