r02 to r05: first routes of the full design
===========================================

Four runs of ``make route NUM_CORES=8`` took the placed design through the clock tree, global routing and detailed
routing. Each run changed one thing that the previous one showed, and the last is the one committed as 1cc2ba3.
Placement, tree and routing take about four and a half minutes together.

r02: violations at the bank pins
--------------------------------

Detailed routing stopped with 1,382 violations, nearly all on M4 at the pin edges of lane 1's slot-0 banks
(x = 122, 133, 150 and 162 um): 558 metal spacing, 220 end-of-line spacing, 182 end-of-line keep-out and 127
corner spacing markers on M4, which the router put down to pins hemmed in by obstructions and supply wires.

The banks' M4 supply rails stop 48 nm from the pin edge. Where an M5 track crossed a 24 nm pin, the router dropped
a via straight onto the pin and its M4 enclosure came too near the rail. The banks had been placed on the site grid
only, so each stood at its own phase against the M3 and M5 tracks, and lane 0's banks happened to stand where the
router left the pins on M4 first. Every bank is now moved by less than 144 nm (the common period of the M3 and M5
tracks) so that all pins take the phase of lane 0's first bank.

r03: a crowded channel
----------------------

With the pins in phase, 328 violations were left, 240 of them in the channel of lane 1's last column
(x = 211 to 214 um), where the router reported more nets than M2 tracks over 34 eight-input AO332 sample-mux cells.
Each AO332 cell now keeps one free site on either side, in placement and in every later legalization. This costs
35 um2 of the core.

r04: two banks 8 nm apart
-------------------------

Three violations were left, all between lane 0's slot-0 bank 3 and slot-1 bank 0, which the phase move had left
8 nm apart. Setup at SS was 3.9 ps short on the fill input register ``u_fill_in.beat``, after global-route repair
had left +7.3 ps. Back-to-back banks that end up closer than 0.1 um are now moved apart by one more period
(152 nm), and repair at global route aims at 15 ps of setup slack, since detailed routing took 11 ps.

r05: clean
----------

==========================  ==========  ==========  ==========  ==========
figure                      r02         r03         r04         r05
==========================  ==========  ==========  ==========  ==========
router violations           1,382       328         3           0
SS setup WNS (extracted)    not run     not run     -3.9 ps     +23.6 ps
SS hold WNS                 not run     not run     +17.6 ps    +16.1 ps
FF hold WNS                 not run     not run     +5.9 ps     +1.5 ps
cells                       91,894      90,279      91,451      89,175
SLVT share                  15.7%       16.1%       13.2%       13.6%
==========================  ==========  ==========  ==========  ==========

The figures are the flow's own, from the router's extraction with the kit's RC rules at both corners; sign-off
extracts again and may differ. The ECO stage found nothing to repair in r05. FF hold has only 1.5 ps to spare,
so the hold margin is the first to watch. r02 and r03 stopped before extraction, since the layout faults made the
extractor refuse to write parasitics.
