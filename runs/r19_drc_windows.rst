r19: DRC windows of the release 1.2 layout
==========================================

Sign-off's DRC deck judges a draw of 69 of the die's 345 windows of about 10 um (23 columns of 9.88 um by 15 rows
of 9.50 um), weighted toward signal wire, and ``--seed`` draws others. On the layout of release 1.2 (commit 841dbac,
the build of r17), r17's own draw and eight more were run, each as ``signoff run signoff/svh_top.toml --only drc
--seed N -j 3 --out build/signoff/drc12_seedN`` for N = 2 to 9 (``-j 2`` for 8 and 9), two at a time beside the
other runs of the release (38 to 48 minutes each). The release run r18 drew the same windows as r17. Every draw
passed: no marker outside the rules that stock blocks break too (53,364 to 57,650 such markers a draw, not judged),
and the GDS held every wire and cell of the database. The draws of r15 judged the layout of release 1.1, not this
one.

Together the nine draws judged 253 of the 345 windows, all clean, and those windows hold 85.2% of the die's routed
signal wire (441,967 of 518,949 um, summed from the final DEF by ``scripts/drc_windows.py``). The other 92 windows
were not judged and hold the remaining 14.8%. Half of them hold less than 40 um of signal wire each. Most lie over or
beside the SRAM macros, which the deck takes as black boxes (the statistics memories in columns 9 to 15 of rows 0 to
9, and the bank row in rows 11 to 14), and the rest along the die edges. The one with the most wire, (13, 9) between the statistics memories, holds 2,909 um (0.56%).

The map is the output of ``scripts/drc_windows.py`` on the nine run folders with ``--def build/svh_top/final.def``,
with the labels 1 (r17's own draw) and 2 to 9 (seeds 2 to 9). A digit is the one draw that judged a window, ``*`` a
window that more than one draw judged, and ``.`` a window that no draw judged. Columns run west to east and rows
south to north::

    253 of 345 windows judged, 92 not judged
    
             col 01234567890123456789012
        row 14   ...*..5..**6.*.*3.**7.1
        row 13   1*.5*.78.3*.**.2..*....
        row 12   .9.....*.*..*1.*7.**.*7
        row 11   .*.**2.*.**.57.6.7**.*.
        row 10   *8****9****8******.**19
        row  9   .*.***35*5***.8********
        row  8   6*****6**..**.**.*****7
        row  7   ********5..**.********.
        row  6   .3**.***..2**..5*****7*
        row  5   51**.*2*..3*8.1********
        row  4   87******4.**...***3***1
        row  3   *********.*6..3****1**3
        row  2   7**3*6***..4...5*******
        row  1   .*****4*2..5....**..**1
        row  0   .*145*7**.83..78**.4*.5
    
    
    signal wire: 518949 um in the die, 441967 um (85.2%) in judged windows

Windows that no draw judged, by their signal wire length (um, and share of the die's signal wire)::

    window    wire um  share
    (13, 9)      2909   0.56%
    ( 4,12)      2474   0.48%
    (10,12)      2431   0.47%
    (12,14)      2049   0.39%
    (10, 8)      2049   0.39%
    (21, 0)      1770   0.34%
    ( 6,11)      1755   0.34%
    (10, 7)      1755   0.34%
    ( 6,12)      1665   0.32%
    (16, 8)      1642   0.32%
    (16,11)      1632   0.31%
    (18, 1)      1627   0.31%
    (18,10)      1589   0.31%
    (14,14)      1462   0.28%
    (16,13)      1441   0.28%
    ( 4, 6)      1414   0.27%
    (20,11)      1364   0.26%
    ( 7,14)      1239   0.24%
    (15, 1)      1224   0.24%
    (14,12)      1209   0.23%
    ( 2,11)      1194   0.23%
    ( 3,12)      1185   0.23%
    (14, 4)      1165   0.22%
    (20,12)      1163   0.22%
    ( 9, 8)      1153   0.22%
    (14,11)      1145   0.22%
    (13, 8)      1125   0.22%
    (17,12)      1116   0.21%
    (14,13)      1089   0.21%
    ( 2,12)      1062   0.20%
    ( 8,11)      1053   0.20%
    (17,14)      1050   0.20%
    ( 2,13)      1042   0.20%
    (17,13)      1039   0.20%
    ( 5,12)      1024   0.20%
    ( 4,14)       980   0.19%
    ( 5,13)       977   0.19%
    ( 4, 5)       969   0.19%
    (19,13)       960   0.19%
    ( 0, 6)       960   0.18%
    (11,12)       948   0.18%
    (22, 7)       941   0.18%
    (11,11)       921   0.18%
    ( 8,13)       916   0.18%
    (11,13)       915   0.18%
    ( 8,12)       911   0.18%
    (20,13)       877   0.17%
    (12, 4)       830   0.16%
    (12, 0)       811   0.16%
    ( 8, 6)       744   0.14%
    ( 9, 7)       709   0.14%
    ( 8, 5)       705   0.14%
    ( 2, 9)       698   0.13%
    ( 9, 0)       653   0.13%
    (12, 3)       649   0.13%
    (18, 0)       632   0.12%
    (19, 1)       613   0.12%
    (14, 6)       598   0.12%
    (10, 2)       549   0.11%
    ( 0, 9)       542   0.10%
    (13, 0)       528   0.10%
    (21,13)       499   0.10%
    ( 8,14)       476   0.09%
    (13, 7)       447   0.09%
    ( 1,14)       379   0.07%
    ( 0,14)       366   0.07%
    (12, 2)       364   0.07%
    ( 2,14)       353   0.07%
    ( 5,14)       285   0.05%
    (12, 1)       270   0.05%
    ( 0,12)       257   0.05%
    (10, 1)       240   0.05%
    ( 9, 6)       224   0.04%
    ( 0,11)       193   0.04%
    (13, 6)       167   0.03%
    (21,14)       106   0.02%
    ( 0, 0)        89   0.02%
    ( 9, 5)        86   0.02%
    (14, 1)        64   0.01%
    (22,11)        43   0.01%
    (13, 1)        40   0.01%
    (13, 5)        38   0.01%
    (22,13)        28   0.01%
    ( 9, 4)        21   0.00%
    ( 9, 1)        20   0.00%
    ( 9, 3)        20   0.00%
    (14, 2)        18   0.00%
    ( 0, 1)        10   0.00%
    ( 9, 2)        10   0.00%
    (13, 2)        10   0.00%
    (13, 3)        10   0.00%
    (13, 4)        10   0.00%

Not checked: the 92 windows above. No draw was stopped early; more draws were not run, so that the release could land
within the session.
