Testbench
=========

``svh_top`` is checked by one self-checking testbench, ``tb/svh_tb.sv``. It drives the command, fill and ring ports
from scripts, plays the output side of the compositor, and compares every output word and every ring answer with
what the reference model (``model/svh_model.py``) gives for the same input. The bench never looks inside the design.
It has eleven runs, listed in ``design.json``, and each ends with ``BENCH PASS`` or ``BENCH FAIL``.

Running it
----------

You regenerate the vectors, check the model and run the bench with these commands, from the repository's root:

.. code-block:: sh

   python3 model/gen_cases.py
   python3 -m pytest -q tests
   signoff run signoff/svh_top.toml --only lock,design,bench --out build/signoff/function
   signoff run signoff/svh_top.toml --only coverage --out build/signoff/coverage
   signoff run signoff/svh_top.toml --only mutants --out build/signoff/mutants

To repeat one run by hand, use the ``.cmd`` file beside its log in ``build/signoff/function/bench``. The plusarg
``+verbose`` prints every accepted command, ring answer and block start.

Runs
----

=============================  =========================================================================================
run                            what it shows
=============================  =========================================================================================
``test=workload``              Sustained traffic on both lanes, 14 blocks each over two frames, with manual gains and a
                               change of them between frames. The second frame ends with rounding-edge blocks. It
                               prints the throughput (``FIGURE gpixels_per_s``) and the first-pixel latency, and its
                               activity is the power workload.
``test=backpressure,seed=7``   Random ``out_tready`` stalls of 1 to 6 cycles between ready spells of up to 48. Output
                               beats hold while stalled and no word is lost. The last two blocks of each lane are the
                               near-tie blocks.
``test=reset_core,seed=3``     A core reset with both lanes in mid-block. A ring read during the reset is answered
                               "core not available". The pin is released in scan mode, and the ring script restarts
                               while scan mode still holds. Register reset values, gains of 1.0 and new traffic with a
                               solve follow.
``test=reset_ring,seed=5``     A ring reset in the middle of ring traffic. The core keeps its state, and after the
                               release the registers that traffic uses are written and read again before it resumes.
``test=errors``                Parity injection on a fill beat and the flagged pixels, single and double errors in a
                               statistics word, the four kinds of discarded command, the counters and their clearing
                               by a write. 65538 one-beat commands then drive the framing counter into saturation.
``test=frames``                Four frames with alternating parity and three solves, lambda and filter settings, the
                               largest lambda, and gains read back after the first and the last solve.
``test=lane_disabled``         Lane 1 disabled. Three frames on lane 0 alone, five bright blocks that saturate one
                               seam cell, and dark blocks that give zero outputs.
``test=ring``                  Every register read and written, unused addresses, packets for other nodes. Lane 0 is
                               disabled, so lane 1 alone opens and closes the memories, and ``STATUS`` shows their
                               states. Frame 0 runs on manual gains whose low bits complement those of ``workload``.
                               Camera 2 sees a dim square on both its seams, so at a lambda of 1 the solver's sweeps
                               pass gains above 2.0.
``test=tail_alias``            Tail packets that alias the running footprint, some sent early so that they are held
                               until the running block's last read.
``test=seam_swap``             Statistics blocks whose camera A is camera s+1, so the sums are swapped, at a lambda
                               where one unit of a reciprocal estimate changes the gains read back.
``test=stall_latency``         An output stall in the cycle before a command's acceptance, with the windows resident.
                               Every block still starts 22 cycles after its acceptance.
=============================  =========================================================================================

The bench checks these in every run:

* every output word against the model, with its error and last flags, per lane,
* the first pixel exactly 22 cycles after the command's acceptance, for every block whose output was ready
  throughout,
* ``out_tkeep`` in whole lanes, ``out_tvalid`` as its OR, zero in an unkept half, and a beat that holds until taken,
* no handshake from the fourth core edge after ``core_rst_n`` falls, and no command or fill transfer before the
  statistics memories can be cleared,
* every ring word back after exactly six ring cycles, each answer's header, status and data,
* the counts that a case states (blocks, words, discarded commands),
* a watchdog of 20000 core cycles without a transfer, and a time limit of 2 ms.

While a stream port is idle, its data and last lines carry junk from a generator of their own, and so do the ring
input lines, so the design must ignore them.

How the vectors are made
------------------------

``model/gen_cases.py`` builds each run as a case. A case sends every command beat, fill beat and register access
through the model (``svh_model.Harmonizer``) at the moment it writes it into a script, so the expected words, counts
and register values are the model's. A small fetch engine in the generator keeps the fill rules of the specification.
For each block it plans the patches that differ from the slot's window, sends those outside the running footprint as
the ahead packet and the rest as the tail packet, and sends the command after its packets. Fields that the design
ignores (reserved header bits, the unused corner bits and camera B of a one-camera block) carry random junk.

Each run has a folder in ``tests/cases``. The reset runs have ``pre/`` and ``post/`` folders for the two sides of the
reset. Never edit these files by hand. Change the generator and run it again. ``tests/test_model.py`` fails when a
committed file differs from what the generator gives.

Each lane script (``lane0.txt``, ``lane1.txt``) is one op a line, and the ring script (``ring.txt``) likewise:

======  ======  ===========================================================================================
script  op      meaning
======  ======  ===========================================================================================
lane    ``C``   command beat: ``C LAST DATA``
lane    ``R``   one beat with ``cmd_tlast`` sent COUNT times, each a discarded command: ``R COUNT DATA``
lane    ``F``   fill beat: ``F LAST DATA``
ring    ``w``   write: ``w ADDRESS DATA``
ring    ``r``   read and compare under a mask: ``r ADDRESS VALUE MASK``
ring    ``p``   read until the masked value matches, within a number of ring cycles
both    ``S``   set a flag
both    ``W``   wait for a flag
both    ``N``   wait a number of cycles
both    ``E``   end of script
======  ======  ===========================================================================================

The two lanes share the command and fill ports. A port stays with one lane until the last beat of a command or
packet, and free ports are granted in turn. ``expect_lane0.txt`` and ``expect_lane1.txt`` hold the expected words,
and ``expect_counts.txt`` the counts.

Rounding stimulus
~~~~~~~~~~~~~~~~~

Most pixels lie far from a rounding tie, so an error in a low bit of a product changes no output. Two kinds of block
close that gap.

The rounding-edge blocks of ``workload`` use gains of exactly 1.0 and one step either side of it, and read a dark tap
pair half way between its columns. Each sum then lands on, just below or just above a tie.

The near-tie blocks of ``backpressure`` read 32x32 patches at a scale of two with a fraction of 1/64, so every output
pixel has four taps of its own with weights 3969, 63, 63 and 1. The generator chooses the taps so that the product of
each sample and the frame's manual gain lies next to a tie. For one camera every pixel is within 2394 units of a tie,
where a unit is 2^-26 of an output step. For the sum of two cameras at a blend weight of 512 it is within 2046 units of
2^-27. Nearest ties come first and both sides of a tie occur, so an error in a low bit of a bilinear, gain or blend
product is likely to turn the rounding of some pixel. ``tests/test_model.py`` checks these distances.

Mutants
-------

The mutant check was run with ``signoff run signoff/svh_top.toml --only mutants --out build/signoff/mutants`` on the
bench described here, with the default draw.

==============  =======  =====  ======  =====
draw            caught   drawn  share   bar
==============  =======  =====  ======  =====
all modules     28       30     93.3%   85%
control logic   19       20     95.0%   70%
==============  =======  =====  ======  =====

The check replaced three mutants that a proof showed to change no output, and set aside one that acts only through a
clock gate's test pin, which is low outside scan. Three survivors are left. None of them can change an output, so no
test can catch them:

============================  ======================================  ================================================
place                         change                                  why no output can differ
============================  ======================================  ================================================
``svh_lane.sv:147``           ``rst`` inverted in the enable of lane  Out of reset the gate is then always open,
                              1's pipeline clock gate                 which only adds clock edges. A register with
                                                                      no enable is at its idle value whenever the
                                                                      gate would close, because every pixel in
                                                                      flight holds a queue place and keeps
                                                                      ``pipeline_busy`` high. In reset the gate
                                                                      still opens at the first reset edge of a busy
                                                                      lane, because it samples ``pipeline_busy``
                                                                      before that edge clears it, and an idle
                                                                      lane's pipeline registers already hold their
                                                                      reset values.
``svh_stats.sv:446``          bit 7 of the saturation value           A saturated sum then reads 0xFFF7F, and later
                              ``20'hFFFFF`` inverted                  additions keep it between 0xFFF7F and 0xFFFFF.
                                                                      The solver takes bits 19:8 of each sum, which
                                                                      are 0xFFF either way, and nothing else reads
                                                                      the statistics words.
``svh_gain_solver.sv:684``    ``state == FILTER_READ`` stuck at 1,    ``current_gain`` is read only in
                              so ``current_gain`` loads every cycle   ``FILTER_DIFFERENCE`` and ``FILTER_APPLY``.
                                                                      From ``FILTER_READ`` to ``FILTER_APPLY`` its
                                                                      source (camera, channel and applied gain)
                                                                      does not change, and the next
                                                                      ``FILTER_READ`` loads it again.
============================  ======================================  ================================================

Every survivor passed all eleven runs, among them ``reset_core``, which resets both lanes in mid-block, and
``lane_disabled``, which saturates a seam cell.

Other draws
~~~~~~~~~~~

To probe the bench beyond the draw that CI uses, the check was also run with ``--seed 2`` and ``--seed 3``. The first
``--seed 2`` run, before the idle-line junk, the near-tie blocks, the lane-1-alone ring run, the dim square and the
longer scan-mode window were added, caught 23 of 30 and 15 of 20. A ``--seed 3`` run before the dim square was added
caught 27 of 30, and its third survivor, bit 15 of a gain inside the solver stuck at 0, is caught by ``ring`` since.
These are the figures on the bench described here:

========  ====================  ====================
draw      all modules           control logic
========  ====================  ====================
seed 2    26 of 30 (86.7%)      17 of 20 (85.0%)
seed 3    28 of 30 (93.3%)      20 of 20 (100%)
========  ====================  ====================

The survivors of these two draws are listed below. The last row is a miss that a test could in principle reach. The
others change no output under traffic that keeps the specification's rules.

=============================  =====================================  ==========================================
place                          change                                 reason
=============================  =====================================  ==========================================
``svh_secded_decode.sv:72``    the correction of one syndrome         Single errors come only from ``INJECT``,
(seeds 2 and 3)                (positions 79 and 57) stuck at 0       which inverts data bit 0 at position 3, so
                                                                      no input gives another syndrome.
``svh_pixel_datapath.sv:68``   parity check of bits 29:15 of lane 1   Parity injection inverts bit 0, in the low
(seed 3)                       camera A taps stuck at 0               half, so no input makes the high half fail.
``svh_tile_bank.sv:13``        write clock of one tile bank inverted  Writes land half a cycle early. A held tail
(seed 2)                                                              beat is written one edge after the running
                                                                      block's last read, ahead packets never
                                                                      write a word that the running block reads,
                                                                      and a command's first read comes cycles
                                                                      after its packets are written.
``svh_clock_gate.sv:10``,      a lane's clock gate held open          Only clock edges are added, and the
``svh_lane.sv:143`` (seed 2)                                          registers without an enable are idle
                                                                      whenever the gate would close.
``svh_lane.sv:500`` (seed 2)   lane 1 sums the late samples of a      The sums restart at the first sample after
                               block without statistics               every block end, and only a statistics
                                                                      block's sums are sent.
``svh_ring_node.sv:105``       answer tags without reset              During a ring reset the tag chain shifts in
(seed 2)                                                              zeros, and a reset lasts at least three
                                                                      ring cycles, the chain's length.
``svh_regs.sv:123`` (seed 2)   the grant flag of request channel 2    A grant on that channel can start one core
                               toggles while idle                     cycle later. The answer is due several ring
                                                                      cycles after the core's part ends, so only a
                                                                      request that meets the end of a core reset
                                                                      could see it. No short test places one there.
=============================  =====================================  ==========================================

Coverage
--------

The coverage check was run with ``signoff run signoff/svh_top.toml --only coverage --out build/signoff/coverage``.

========  =================  ========
measure   covered            share
========  =================  ========
lines     1193 of 1195       99.8%
branches  567 of 569         99.6%
========  =================  ========

Twenty points in constant functions and in code that parameters switch off are not counted. No point is excluded.
The two points left cannot be reached by any input in functional mode:

=======================================  =========================================================================
place                                    why no test reaches it
=======================================  =========================================================================
``svh_gain_solver.sv:159``, the else of  The solver's unit clock gate opens only on ``busy``, reset or a solve
``if (start)`` in ``IDLE``               request, and ``busy`` is low exactly in ``IDLE``. Every clocked cycle in
                                         ``IDLE`` therefore has a start. Only ``scan_en``, which forces the gate
                                         open, reaches the else, and in the netlist it also shifts the scan chains.
``svh_gain_solver.sv:367``, the default  The five-bit state register only ever holds one of the 23 named states.
of the state case
=======================================  =========================================================================

Run time
--------

The eleven runs simulate 184,500 core cycles and take under 1 s of simulation together (``rtl_simulation_s`` was
0.63 s and 0.92 s in the last two ``--only lock,design,bench`` runs), against the 40 s that all runs together may take.
The bench check itself took 24 s, most of it spent building the bench.
