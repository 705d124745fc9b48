r23: DRC windows of the release 1.2.1 layout
============================================

A metal-only fix must be judged where its wiring changed. ``make compare-wiring`` (run r20) put the 15 changed nets
in six windows of sign-off's DRC grid (23 columns of 9.88 um by 15 rows of 9.50 um), in columns 4 and 5 and rows 7
to 9, around the register file's read multiplexer. The draw of a seed picks the same windows on any layout of this die,
as the draw of seed 2 on 1.2.1 showed (the same 69 windows as seed 2 on 1.2 in run r19), so the draws of run r19
told which seeds reach these windows: seed 9 five of them and seeds 3, 4 and 6 the sixth, (4, 7). Seeds 2, 9 and 3
were run on the layout of 1.2.1 (the build of r20, whose final DEF equals r21's), each as ``signoff run
signoff/svh_top.toml --only drc --seed N -j 3 --out build/signoff/drc121_seedN``, beside the sign-off run r21 (35
to 46 minutes each). Every draw passed, as did r21's own draw (seed 1): no marker outside the rules that stock
blocks break too (55,392 to 57,487 such markers a draw, not judged).

``scripts/drc_windows.py --changed`` on the four folders:

::

   window    added um  removed um  judged by  nets
   ( 4, 7)      5.588       1.539  3          _063714_ _076072_ revision_read_12 revision_read_9 spare_g27_low_0
   ( 4, 8)     19.813      10.065  2 9        _017272_ _023475_ _063636_ _076072_ revision_read_12
   ( 4, 9)      0.722       1.968  9          _023475_ _063714_
   ( 5, 7)     26.256       4.707  9 3        _017272_ _023391_ _023473_ _023475_ _063636_ _063714_ _076072_ revision_...
   ( 5, 8)     71.981      11.640  1 9        _017272_ _023391_ _023473_ _023475_ _063636_ _063714_ revision_read_0
   ( 5, 9)     12.298       9.327  9          _023391_ _023475_ _063714_

   6 of 6 windows with changed wiring judged, 0 open

Every window that holds changed wiring was judged clean on the layout of 1.2.1. The four draws judged 184 of the 345
windows, with 64.9% of the signal wire. The other 161 windows hold wiring that the wire comparison found unchanged
from 1.2, but a window's judgment also reads a margin of about 0.6 um around it, and no draw here looked at those
windows on this layout. 69 of them were judged clean on the layout of 1.2 (run r19), and 92 were judged on neither
layout; ``runs/r19_drc_windows.rst`` lists those with their wire length (14.8% of the signal wire).

The map of the four draws, labelled 1 (r21's own draw), 2, 3 and 9 (seeds)::

    184 of 345 windows judged, 161 not judged

             col 01234567890123456789012
        row 14   .........3.....*3.*...1
        row 13   1*..*....3..**.2..*....
        row 12   .9.....*.*..*1.3..*9.2.
        row 11   .*.2*2.*.*2.......*1.*.
        row 10   3.2***9192*..*2**..2119
        row  9   .3.2993.*.*.*..*1239*9*
        row  8   .**2**.*9...*.**.2.32*.
        row  7   22.*3***...*..219*3**..
        row  6   .31..239..2*2....3*31.1
        row  5   .111.*2...33..1*.**32**
        row  4   ..3*29.*..9....9933*.*1
        row  3   **.2.**12.1...39***1133
        row  2   .923..322.......2**.**3
        row  1   .**9**.*2........*..391
        row  0   .31..3.*...3....*2..1..
