r15: DRC windows of the release 1.1 layout
==========================================

Sign-off's DRC deck judges a draw of 69 of the die's 345 windows of about 10 um (23 columns of 9.88 um by 15 rows
of 9.50 um), and ``--seed`` draws others. On the layout of release 1.1 (the build of r13, commit 02628af), the draw
of r13 and 14 more draws were run, each as ``signoff run signoff/svh_top.toml --only drc --seed N -j 4 --out
build/signoff/drc_seedN`` for N = 2 to 9, 20 to 22 and 30 to 32, up to four at a time (27 to 38 minutes each). Every
draw passed: no marker outside the rules that stock blocks break too (53,570 to 57,928 such markers a draw, not
judged), and the GDS held every wire and cell of the database.

Together the 15 draws judged 281 of the 345 windows, all clean. The other 64 were not judged, because no draw that
was run picked them; the draws were stopped so that the release could land within the session. Of the 64, 38 lie
at least half over the SRAM macros, which the deck takes as black boxes and checks only by their LEF pins, and 26
are standard-cell windows. The draws pick windows over macros less often than others: 63 windows of the die lie at
least half over a macro, and 38 of them stayed unjudged.

The map is the output of ``scripts/drc_windows.py`` on the 15 run folders, with the labels 1 (r13's own draw), 2 to
9 (seeds 2 to 9), K, L and M (seeds 20 to 22), T, U and V (seeds 30 to 32). A digit or letter is the one draw that
judged a window, ``*`` a window that more than one draw judged, and ``.`` a window that no draw judged. Columns run
west to east and rows south to north::

    281 of 345 windows judged, 64 not judged

             col 01234567890123456789012
        row 14   ..T*..5L.***L*.*3***7.*
        row 13   1*.5*.7*.**.**T*..*K...
        row 12   .*.M*.L*V*K.**.**V**.**
        row 11   M*.**2.*.**.57.6.7**L*.
        row 10   ******************.**19
        row  9   K*.****5*5***L*********
        row  8   6********.***.**.******
        row  7   *********.T**.********V
        row  6   .********.***.*********
        row  5   5***.***K.***.*********
        row  4   *********.**...********
        row  3   *********.*U..3*******3
        row  2   *********M.*...********
        row  1   .********..*...***.V***
        row  0   .********.**M.7***.4*K5

    not judged (column, row): (0,0) (9,0) (13,0) (18,0) (0,1) (9,1) (10,1) (12,1) (13,1) (14,1) (18,1) (10,2) (12,2) (13,2) (14,2) (9,3) (12,3) (13,3) (9,4) (12,4) (13,4) (14,4) (4,5) (9,5) (13,5) (0,6) (9,6) (13,6) (9,7) (13,7) (9,8) (13,8) (16,8) (2,9) (18,10) (2,11) (6,11) (8,11) (11,11) (14,11) (16,11) (22,11) (0,12) (2,12) (5,12) (11,12) (14,12) (20,12) (2,13) (5,13) (8,13) (11,13) (16,13) (17,13) (20,13) (21,13) (22,13) (0,14) (1,14) (4,14) (5,14) (8,14) (14,14) (21,14)

The statistics memories stand in columns 8 to 10 and 12 to 14 of rows 0 to 8, and the bank row fills rows 11 to 14,
which is where most of the unjudged windows lie.

The windows judged on the layout of release 1.0 (the map of r10) do not carry over to this layout, which was
built and drawn anew.
