Testbench
=========

``svh_top`` is checked by one self-checking testbench, ``tb/svh_tb.sv``. It drives the command, fill and ring ports
from scripts, plays the output side of the compositor, and compares every output word and every ring answer with
what the reference model (``model/svh_model.py``) gives for the same input. It has twelve runs, listed in
``design.json``, and each ends with ``BENCH PASS`` or ``BENCH FAIL``. These runs never look inside the design, so
they also serve the netlist simulations.

Two more runs corrupt words inside the memory models, which no port can do. They use the same bench built together
with ``tb/svh_memory_faults.sv`` (see `Memory faults`_). A third build binds checks of the memory clock gates into
the design and repeats five of the twelve runs (see `Memory clock gates`_).

Running it
----------

You regenerate the vectors, check the model and run the bench with these commands, from the repository's root:

.. code-block:: sh

   python3 model/gen_cases.py
   python3 -m pytest -q tests
   signoff run signoff/svh_top.toml --only lock,design,bench --out build/signoff/function
   signoff run signoff/svh_top.toml --only coverage --out build/signoff/coverage
   signoff run signoff/svh_top.toml --only mutants --out build/signoff/mutants
   make macro-duty

The coverage and mutant checks also build the fault bench and the gate check bench, and fail when one of their runs
fails. To repeat one run by hand, use the ``.cmd`` file beside its log in ``build/signoff/function/bench`` (or, for a
fault or gate check run, in the coverage check's folder). The plusarg ``+verbose`` prints every accepted command, ring answer, block start and memory fault.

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
``test=reset_ring,seed=5``     A ring reset in the middle of ring traffic. The core keeps its state. A write of zero to
                               ``CONTROL`` at the second and third ring edges after the release must be dropped, and
                               the first request goes out at the fourth edge. The registers that traffic uses are then
                               written and read again before it resumes.
``test=errors``                Parity injection on a fill beat and the flagged pixels, single and double errors in a
                               statistics word, the four kinds of discarded command, the counters and their clearing
                               by a write. A further mis-framed command on lane 0 sends beat 4 without ``cmd_tlast``
                               and a sixth beat with it, and its header names packet 7 for slot 0, which is never
                               sent (the slot's completed packet is 4). Its beat 4 must be taken within 4 cycles.
                               Lane 1, which is disabled, sends a command behind it, and ``FRAMING`` reads 6 before
                               it is cleared. One-beat commands then drive the framing counter into saturation,
                               65538 discarded commands in all.
``test=frames``                Four frames with alternating parity and three solves, lambda and filter settings, the
                               largest lambda, and gains read back after the first and the last solve.
``test=lane_disabled``         Lane 1 disabled. Three frames on lane 0 alone, five bright blocks that saturate one
                               seam cell, and dark blocks that give zero outputs.
``test=ring``                  Every register read and written, unused addresses, packets for other nodes. Lane 0 is
                               disabled, so lane 1 alone opens and closes the memories, and ``STATUS`` shows their
                               states. Frame 0 runs on manual gains whose low bits complement those of ``workload``.
                               Camera 2 sees a dim square on both its seams, so at a lambda of 1 the solver's sweeps
                               pass gains above 2.0. ``REVISION`` is read, written with all ones and all zeros, and
                               read again unchanged. Its unused neighbours 0x02C and 0x03C then read zero, and every
                               other register still holds the value it had before those writes.
``test=tail_alias``            Tail packets that alias the running footprint, some sent early so that they are held
                               until the running block's last read.
``test=seam_swap``             Statistics blocks whose camera A is camera s+1, so the sums are swapped, at a lambda
                               where one unit of a reciprocal estimate changes the gains read back.
``test=stall_latency``         An output stall in the cycle before a command's acceptance, with the windows resident.
                               Every block still starts 22 cycles after its acceptance.
``test=reset_edges``           Nine short core resets, each met by a ring read of ``ID``. The pin is released one
                               core cycle later each time, so the read's synchronized request rises from E4+3 down to
                               E4-5, where E4 is the first core edge out of reset. Reads from E4 on are served, and
                               earlier ones refused. A last reset of three core cycles, the shortest allowed, is
                               followed by a fill beat on lane 0 and a discarded command on lane 1, both valid from
                               the first core edge after the release. Both are taken at E517, where the ready lines
                               first show, and traffic follows.
=============================  =========================================================================================

The bench checks these in every run:

* every output word against the model, with its error and last flags, per lane,
* the first pixel exactly 22 cycles after the command's acceptance, for every block whose output was ready
  throughout,
* ``out_tkeep`` in whole lanes, ``out_tvalid`` as its OR, zero in an unkept half, and a beat that holds until taken,
* no handshake from the fourth core edge after ``core_rst_n`` falls, and no command or fill transfer before the
  statistics memories can be cleared,
* every beat 4 without ``cmd_tlast`` taken within 4 cycles, while the port is out of reset, the memories are cleared
  and the command is not being dropped. The summary gives the number of such beats and the longest wait (``2 beats
  4 without cmd_tlast taken, longest wait for cmd_tready 1 cycles``),
* each reset pin low for at least three edges of its clock, the specification's shortest pulse (an assertion),
* every ring word back after exactly six ring cycles, each answer's header, status and data,
* the counts that a case states (blocks, words, discarded commands, memory faults),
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
lane    ``X``   memory fault: ``X TARGET ADDRESS WORD MASK``, see `Memory faults`_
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
one a line, and ``expect_counts.txt`` the counts. A line ``* 256 COUNT`` repeats the block of 256 words above it
COUNT more times, which keeps the repeated blocks of ``secded`` short.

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

Memory faults
-------------

The design's bench may not reach inside the design, and its runs are also simulated on netlists, whose hierarchy
differs. The fault runs therefore stand in a second build of the same bench, ``tb/svh_tb.sv`` together with
``tb/svh_memory_faults.sv``. That file binds a probe into every instance of the two memory models by module name,
which works on the RTL and on the flattened netlist of the mutant check alike. Each probe finds its memory from its
own instance name. The sign-off configuration lists this build as an extra bench, with these runs:

=====================  ================================================================================================
run                    what it shows
=====================  ================================================================================================
``test=secded``        Statistics blocks on both lanes over three frames, each lane updating eight cells in turn. After
                       every update the lane waits until the statistics word holds the model's value and then inverts
                       bits of it, so the next update of that cell reads the fault. Each of the 128 word bits is
                       inverted once as a single error (even bits in memory 0, odd bits in memory 1), and 16 pairs as
                       double errors. The pairs cover every check bit and the overall parity bit, and several have a
                       syndrome that names a data or check position, which a decoder that ignored the overall parity
                       would flip. The next update must write back the corrected word, or the sums alone after a double
                       error, and the following wait compares the whole word. Sixteen more faults per memory (12 single
                       and 4 double errors) are left in the cells at the end of a frame for the solver, which reads and
                       clears the memory, and the gains that follow are compared. Six bright blocks saturate every sum
                       of one cell, one of them over a single error. The run ends with ``CORRECTED`` at 153 and
                       ``UNCORRECT`` at 24, as the model counts them.
``test=tile_parity``   A two-camera block on each lane at a scale of one. Before the command, one bit is inverted in
                       each 15-bit half of both pixels of a word, in all four banks of both slots, and the parity bits
                       30 and 31 of two more pixels in each slot. The faulty pixels stand at least two columns or rows
                       apart, so no output pixel reads two of them. Every output word, with its error flag, is
                       compared, and ``PARITY`` must reach the model's count of flagged pixels (254).
=====================  ================================================================================================

A fault op names its memory by a target number: 0 and 1 are the statistics memories, and 16 + 8 lane + 4 slot + bank
is a tile bank. WORD is the word that the model expects at ADDRESS (a tile word holds the even pixel in bits 31:0),
and MASK the bits to invert. The lane waits at the op until the probe has seen WORD and inverted MASK, so a wrong
write-back stops the run after 2000 cycles with the word that was found. A mask of zero only checks the word.

Without the probes, for instance in the design's bench, a fault op fails the run at once.

Memory clock gates
------------------

Every macro clock pin is gated with its access (see the specification, Clock gating, Memory clocks).
``bench/svh_gate_checks.sv`` checks that gating from inside the design. It binds a check into each of the 18 macro
models, one into each camera slot and one into the statistics unit, and a summary into the bench. The sign-off
configuration lists it as a further extra bench, built with the unchanged ``tb/svh_tb.sv``. At every core edge of
every run it checks these rules:

* each clock pin (``rclk`` and ``wclk`` of the 16 tile banks, ``clk`` of the two statistics memories) rises exactly
  once when the enable that its gate latched before the edge was set, or ``scan_en`` was, and not at all otherwise.
  The edges before the reset has set the enables to known values are not judged.
* when a slot's taps take a sample (``sample_valid`` set), the one-hot ``tap_select`` of each tap names a half of a
  bank whose ``read_enable`` was set for the edge before and whose read clock rose at that edge.
* when the statistics unit loads ``raw_word`` (``read_valid`` set), the memory named by ``read_ram`` was read at the
  edge before: its clock rose with the chip enable set and the write enable low.

A broken rule prints a ``gate check FAIL`` line and calls ``$error``. Sign-off's simulator stops the run there, and
the project's simulator goes on to the tenth failure. At the end of the run the summary prints the number of edges
judged, the cases below and the accesses of each macro, and gives the run's verdict again as its last line, since
the bench has printed its own before the summary.

The tap and raw word checks bind into ``svh_tile_slot`` and ``svh_stats``. These exist in the coverage check's
build and in the project's own simulations, but not in the design that the mutant check flattens, where only the
macro checks act. The summary then prints that the tap and raw word checks are not bound.

Each run must show the cases named for it and fails with ``$error`` when one never occurs. The counts are from the
coverage check of the sign-off run ``signoff run signoff/svh_top.toml --only lock,design,bench,mutants,coverage
--out build/signoff/gating_bench``, and the project's simulator gives the same.

==========================  ====================================================================  ==========
run                         case it must show                                                     count
==========================  ====================================================================  ==========
``test=workload``           a read in the first cycle after the bank was idle                     9,436
``test=workload``           back-to-back blocks that switch between one and two cameras, at most  2 starts,
                            four idle cycles apart, so that slot 1's read clock starts and stops  3 stops
``test=tail_alias``         a fill write and a read of the same bank in one cycle                 1,102
``test=seam_swap``          a write of the old frame's statistics memory within 32 cycles after   2
                            a lane's first command of the new frame
``test=reset_core,seed=3``  a macro clock edge among the four core edges from the fall of         4
                            ``core_rst_n`` to the one at which the logic reset acts
``test=frames``             an edge with ``scan_en`` set at which all 34 clock pins rose          8
==========================  ====================================================================  ==========

No fill write met a read of the same word in any run, as the fill rules require.

Scan shift
~~~~~~~~~~

In the RTL, ``scan_en`` reaches nothing but the test enables of the clock gates, because the scan flops are swapped
in by the layout flow. In ``frames`` the summary therefore sets the bench's ``scan_en`` and ``scan_mode`` high from
the third to the tenth core edge, while ``core_rst_n`` still holds the core in reset, and clears them before the bench
releases the reset. The run then goes on as written and passes. At each of those eight edges every memory clock pin
must rise, whatever its enable. This costs one run of a few microseconds and needs no netlist.

It shows the connection in the RTL only. ``make check-scan`` shifts all 16 chains through the routed netlist, but it
does not look at the macro clock pins, so on the netlist the memory clocks in shift are not simulated.

Memory clock duty
~~~~~~~~~~~~~~~~~

``make macro-duty`` runs ``test=workload`` in the project's simulator with the gate checks bound in, and
``scripts/macro_duty.py`` turns the counts into ``build/verify/macro_duty.csv`` and a table. A clock pin's duty is
the share of core edges at which it was clocked for an access (read enable for ``rclk``, fill write for ``wclk``, chip
enable for ``clk``). The checks prove in the same run that the pins rise at exactly those edges. The four edges before
the reset reaches the enables, where the simulator sees them as unknown, are left out of the duty.

The macro power that the memory views give is, for each macro, 2.69 pJ (1.345 pJ on each edge) times 1.485 GHz, or
3.995 mW, times the duty of each clock pin, plus the views' leakage of 0.129 mW and the fixed 2.0 mW (tile bank) or
2.5 mW (statistics memory) of the sign-off limits. The script reads the energies and the leakage from the views, the
fixed shares from ``signoff/svh_top.limits.toml`` and the clock from ``design.json``. With every duty at 1 it gives
175.14 mW, which is the 175.1 mW of macro power that sign-off measured on release 1.0. The figures below are from
``make macro-duty`` on commit e47ff7f, and are estimates, since the memory views are typical only.

===================================  ==========================  =============  ====================
macros                               clock pin duty              each           together
===================================  ==========================  =============  ====================
lane 0, slot 0 banks                 ``rclk`` 0.204 to 0.205,    3.00 mW        12.0 mW
                                     ``wclk`` 0.013
lane 0, slot 1 banks                 ``rclk`` 0.146 to 0.148,    2.76 mW        11.0 mW
                                     ``wclk`` 0.011
lane 1, slot 0 banks                 ``rclk`` 0.205, ``wclk``    3.12 mW        12.5 mW
                                     0.043
lane 1, slot 1 banks                 ``rclk`` 0.131 to 0.132,    2.77 mW        11.1 mW
                                     ``wclk`` 0.029
statistics memory 0                  ``clk`` 0.060               2.87 mW        2.87 mW
statistics memory 1                  ``clk`` 0.021               2.71 mW        2.71 mW
all 18 macros                                                                   52.2 mW, against
                                                                                175.1 mW ungated
===================================  ==========================  =============  ====================

The clock pins account for 12.9 mW of the 52.2 mW. The rest is the fixed share and leakage, which the gating does
not change.

The window is the one of sign-off's power check. That check runs the workload, the run whose name holds
``workload`` since the configuration has no ``[power]`` table, on the final netlist from time zero to the end of the
run, and the duty run counts every core edge over the same span. The script compares its count, 13,113 edges, with
the core clock line of sign-off's own workload simulation (``build/signoff/full/activity/run.log`` of run r10,
13,113 edges), and fails when they differ by more than the edge at which the bench stops.

Checks seen failing
-------------------

Each check added for the reset and fault runs and for the memory clock gates was run once on a bad input, and each
run ended with ``BENCH FAIL`` and the line shown. The inputs are the plusarg files in ``tests/cases/bench_rejects``,
and ``make check-bench-rejects`` (part of ``make verify-rejects`` and CI) runs all twelve and passes only if each
ends with ``BENCH FAIL`` and the line in its ``.expect`` file. The seven reset and fault cases run on the benches
that ``make signoff-function`` built. You repeat one by running a built bench with the file's plusargs and
``+period_ns=0.6734``, for example
``build/signoff/function/bench/obj/bench $(cat tests/cases/bench_rejects/reset_edges_wrong_boundary.args) +period_ns=0.6734``
(the fault runs need the fault build, from the mutant check's ``bench1`` folder). The five ``gate_`` cases run in
the project's simulator with ``bench/svh_gate_checks.sv`` bound in. Where a faulty RTL file of the same name stands
beside the plusarg file, it takes the place of the RTL file that holds its module.

========================================  ============================================================================
file                                      failing line
========================================  ============================================================================
``secded_wrong_word.args``                ``lane 0: statistics memory 0 word 0 holds d214...5998, not the d214...5999
                                          that the model expects, after 2000 cycles``
``tile_parity_wrong_word.args``           ``lane 0: tile bank 0 of lane 0 slot 0, word 23 holds ...8605, not the
                                          ...8604 that the model expects, after 2000 cycles``
``reset_edges_wrong_boundary.args``       ``ring read with its synchronized request at E4+0 done``
``reset_edges_wrong_first_beats.args``    ``the command and fill beats waiting since the release were not both taken
                                          at the first edge with ready``
``reset_ring_wrong_first_request.args``   ``first ring request after the release sent at ring edge 4 after it, not 5``
``reset_edges_short_core_reset.args``     ``core_rst_n was low for 2 core edges, under the minimum pulse of 3``, then
                                          the assertion's ``$error``
``reset_ring_short_ring_reset.args``      ``ring_rst_n was low for 2 ring edges, under the minimum pulse of 3``, then
                                          the assertion's ``$error``
``gate_free_read_clock.args``             ``gate check FAIL: g_lane[0].u_lane.g_slot[0].u_slot.g_bank[0].u_bank.u_macro
                                          read clock rose while its enable was low, at core edge 5``
``gate_stats_write_clock.args``           ``gate check FAIL: u_stats.u_ram_0.u_macro chip clock rose while its enable
                                          was low, at core edge 5``
``gate_wrong_bank_enable.args``           ``gate check FAIL: tap 0 took g_lane[0].u_lane.g_slot[0].u_slot.g_bank[0]``
                                          ``.u_bank.u_macro at core edge 1211, which was not read at the edge before``
``gate_stats_wrong_memory.args``          ``gate check FAIL: raw word loaded from statistics memory 1 at core edge 856,
                                          which had no read at the edge before``
``gate_case_never_seen.args``             ``gate check FAIL: run workload never showed the case back-to-back blocks
                                          switching between one and two cameras``, then the summary's ``$error``
========================================  ============================================================================

The faulty RTL files of the gate cases each change one line. ``gate_free_read_clock.sv`` is a tile bank whose read
clock runs in every cycle, ``gate_stats_write_clock.sv`` a statistics memory whose gate takes the write enable in
place of the chip enable, ``gate_wrong_bank_enable.sv`` a camera slot that gives each bank its neighbour's read
enable, and ``gate_stats_wrong_memory.sv`` a statistics unit that tags each update's read with the other memory.
The macro clock checks hold in the last two, so only the tap and raw word checks catch them, and both runs stop at the
tenth failure of those checks, before the bench has found a wrong word. ``gate_case_never_seen.args`` runs the scripts of ``tail_alias`` under the name
``workload`` (``+cases`` points at ``tests/cases/bench_rejects/gate_cases``, whose ``workload`` is a link to
``tail_alias``), so the bench passes and the camera switch that ``workload`` must show never occurs.

The plusarg ``+wrong=CHECK`` makes one check expect a wrong value: ``fault`` inverts bit 0 of the first fault's
expected word, ``edge`` expects service from E4+1, ``first_beats`` rejects the edge where the waiting beats were
taken, and ``first_ring`` expects the first ring request at the fifth edge. ``+core_reset_cycles=N`` sets the last
reset of ``reset_edges`` to N core cycles, and ``+ring_reset_cycles=N`` the ring reset of ``reset_ring`` to N ring
cycles.

A ring header one edge earlier, at the third ring edge after the release, was also tried in a copy of the bench. The
node dropped it and read the data word as a header, and the run failed on the answers that did not come back.

The check on a beat 4 without ``cmd_tlast`` was seen failing on the RTL before commit e0acc0c, whose ``cmd_tready``
term ``faults/framing_wait.patch`` removes again. ``errors`` then ends with ``BENCH FAIL`` after this line:

``BENCH ERROR ... beat 4 without cmd_tlast not taken within 4 cycles (header 7fe00f1d80888050)``

There the earlier command whose beat 4 comes without ``cmd_tlast`` waited 252 cycles for that beat, and the beat 4 of
the command that names packet 7 was never taken, so the watchdog ended the run. The derivative and the speed grade
fail in the same way. The check has no case in ``tests/cases/bench_rejects``, and sign-off's ``faults`` check plants
``framing_wait`` on every configuration (see `Deliberate faults`_).

Deliberate faults
-----------------

Three deliberate faults of ``svh_top`` stand in ``faults/`` and are listed under ``[[fault]]`` in
``signoff/svh_top.toml``, so every whole sign-off plants each in a copy of the project and requires the bench to
fail:

==========================  ==========================================================  ==========================
fault                       change                                                      failing run
==========================  ==========================================================  ==========================
``revision_address.patch``  ``REVISION`` decoded at word address 0x0B, where 0x02C      ``ring``
                            must read zero
``revision_value.patch``    ``REVISION`` reads 0x0000_0500 (bit 12 lost)                ``ring``
``framing_wait.patch``      ``cmd_tready`` without the term for a beat 4 that waits     ``errors``, with the line
                            without ``cmd_tlast``, so the beat waits for its header's   above
                            packet, frame and issue conditions
==========================  ==========================================================  ==========================

One-lane derivative
-------------------

The derivative's testbench is ``tb/svh_tb.sv`` as the derivative's patch ``levels/svh_one_lane/bench.patch``
changes it in the copy under ``build/svh_one_lane/src``. It drives ``svh_one_lane``, takes ``CONTROL``'s lane mask
as one lane's, and checks at every core edge, in reset too, that lane 1's half of the output beat is zero. Every
other check of the bench is unchanged. The patch acts only in the copy, so ``svh_top``'s bench, cases and runs are
those of the main line.

The model and the case generator learn the lane count in the same way, through ``levels/svh_one_lane/model.patch``
and ``case_generator.patch``. At one lane the generator moves lane 1's blocks to lane 0 where a run needs them, and
at two lanes it writes the main line's cases byte for byte. The derivative's cases stand in a folder of their
own, ``tests/cases/one_lane``, so that ``svh_top``'s cases keep their files. Each file's first line names the
generator and its patches. You regenerate them with:

.. code-block:: sh

   make LEVEL=svh_one_lane level-tree
   (cd build/svh_one_lane/src && python3 model/gen_cases.py)
   rm -rf tests/cases/one_lane && cp -r build/svh_one_lane/src/tests/cases/one_lane tests/cases/
   make LEVEL=svh_one_lane level-tree test-model

``make LEVEL=svh_one_lane test-model`` fails when a committed case differs from what the patched generator gives.
You run the derivative's function checks with:

.. code-block:: sh

   signoff run signoff/svh_one_lane.toml --only lock,design,bench --out build/signoff/fn_one_lane_bench
   signoff run signoff/svh_one_lane.toml --only coverage -j 4 --out build/signoff/fn_one_lane_coverage
   signoff run signoff/svh_one_lane.toml --only mutants -j 4 --out build/signoff/fn_one_lane_mutants

=============================  ===================================================================================
run                            what it shows on the derivative
=============================  ===================================================================================
``test=workload``              The two-view workload: 16 blocks on lane 0 over two frames, views 0 and 1, with
                               manual gains and a change of them between frames, ending with the rounding-edge
                               blocks of all four cameras. It prints the throughput (1.4448 Gpixel/s) and the
                               first-pixel latency (22 cycles for all 16 blocks). Its activity is the power workload.
``test=backpressure,seed=7``   Random ``out_tready`` stalls, with the blocks of both lanes of ``svh_top``'s run on
                               lane 0 (16 blocks), among them the near-tie blocks and blocks whose outputs clamp.
``test=reset_core,seed=3``     A core reset with lane 0 in mid-block, a ring read refused during it, the release in
                               scan mode with the ring script restarting in it, then reset values and new traffic
                               with a solve.
``test=reset_ring,seed=5``     A ring reset in mid-traffic. Writes at the second and third ring edges after the
                               release are dropped, and the first request at the fourth edge is served.
``test=errors``                Parity injection, single and double errors in a statistics word, the four kinds of
                               discarded command (one of them a lane 1 command), and the mis-framed command of
                               ``svh_top``'s run: beat 4 without ``cmd_tlast`` and a header that names packet 7 for
                               slot 0, which is never sent, with its beat 4 taken within 4 cycles. Lane 1's command
                               behind it is discarded, ``FRAMING`` reads 6 before it is cleared, and one-beat
                               commands then saturate it (65,538 discarded commands in all).
``test=frames``                Four frames with three solves, lane 0 visiting all four seams. One block updates cell
                               191, so the last two words that the solver reads differ.
``test=missing_lane``          Three frames on lane 0, with bright blocks that saturate a cell and dark blocks. Before
                               the first block of each frame reads its window, lane 1 sends a packet of another
                               camera into every patch that the block reads, and two lane 1 commands. The packets
                               are dropped, the block's output is unchanged, and the commands are counted. Lane 0 is
                               then disabled, its command discarded, and enabled again. ``CONTROL`` reads 0x2 after
                               reset and after a write of 0x6, and ``FRAMING`` ends at 7.
``test=ring``                  ``REVISION`` reads 0x0000_1600 after reset, and ``CONTROL`` reads 0x2 after reset and
                               after a write of 0x6. Then every register as on ``svh_top``, with lane 0 alone opening
                               and closing the memories, and ``REVISION`` written with all ones and all zeros.
``test=tail_alias``            Tail packets that alias the running footprint, some sent early and held, with lane 1's
                               one-camera blocks of ``svh_top``'s run moved to lane 0.
``test=seam_swap``             Statistics blocks with swapped cameras on seams 0 and 3, all on lane 0.
``test=stall_latency``         An output stall in the cycle before each command's acceptance. Every block starts 22
                               cycles after its acceptance.
``test=reset_edges``           Nine short core resets met by a ring read of ``ID``, then the shortest reset followed
                               by a fill beat and a lane 1 command valid from the first core edge. Both are taken at
                               E517, and the command is discarded.
=============================  ===================================================================================

The fault runs (``secded`` and ``tile_parity``) and the memory clock gate checks (``workload``, ``tail_alias``,
``seam_swap``, ``reset_core`` and ``frames``) run on the derivative as on ``svh_top``, with the copy's bench and the
derivative's cases. ``bench/svh_gate_checks.sv`` needs no change, because it finds the macros by instance.

=========================  ==================================================================  ============
run                        what it shows on the derivative                                      count
=========================  ==================================================================  ============
``test=secded``            single and double errors in both memories, all on lane 0              ``CORRECTED``
                                                                                                 153,
                                                                                                 ``UNCORRECT``
                                                                                                 24
``test=tile_parity``       faults in all eight banks of lane 0                                   125 flagged
                                                                                                 pixels
``test=workload``          reads after an idle bank, and switches between one and two cameras    4,288 and 5
``test=tail_alias``        a fill write and a read of one bank in one cycle                      1,170
``test=seam_swap``         a write of the old memory at the frame swap                           1
``test=reset_core``        a macro clock edge as the reset reaches the logic                     4
``test=frames``            an edge with ``scan_en`` at which all 18 clock pins rose              8
=========================  ==================================================================  ============

The counts are from the derivative's coverage run in the working folder, before run r29. The gate checks judged every clock
pin edge of the 10 macros in each run, with no failure.

Together the twelve runs and the two extra builds reach 99.5% of the RTL's lines and 99.0% of its branches
(runs r29 and r37). The branches left are the ring node's and solver's unreachable case
defaults, the queue index clamp, and the drop of a disabled lane from the frame being solved, which one lane cannot
reach, because its lane always leaves a frame before that frame's memory is solved. The mutant check
(runs r29 and r37) caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with the same survivors.

=================================================  ================================================================
survivor                                           reason
=================================================  ================================================================
bit 0 of ``part_c_13`` in a blend stuck at 0       moves a blend sum by 32 units of 2^-36, which changes an output
                                                   only at an exact rounding tie with an odd gained sample. No run
                                                   has such a tie.
bit 11 of reciprocal table entry 93 inverted       entry 93 is read only by the solve before the reset in
                                                   ``reset_core``, whose gain reads the reset cuts off
first gain of the solver's start loop left as it   camera 0 is the first camera that a sweep updates, and its old
was                                                value is never read, so no output changes
reset of the fill input's first-beat flag lost     after a reset in mid-packet, ``fill_tready`` stays high one cycle
                                                   longer behind a tail packet's first beat. No block runs after a
                                                   reset, so no data changes, and the interface leaves that cycle
                                                   free.
=================================================  ================================================================

Four deliberate faults stand in ``levels/svh_one_lane/faults`` and are listed under ``[[fault]]`` in
``signoff/svh_one_lane.toml``. Sign-off's ``faults`` check saw the first three fail the bench in run r29, and all four
are judged in run r37.

========================  =====================================================  ======================================
fault                     change                                                 failing run and line
========================  =====================================================  ======================================
``lane_mask.patch``       CONTROL keeps lane 1's bit (reads 0x6 after reset)     ``ring``, ``missing_lane``: ring read
                                                                                 004: got 00000006, expected 00000002
``revision_value.patch``  REVISION reads 0x0000_1500, the main line's value      ``ring``, whose read of 028 expects
                                                                                 00001600
``lane_half.patch``       lane 1's half of ``out_tdata`` repeats lane 0's word   ``workload``: lane 1's half of the
                                                                                 output beat is not zero
``framing_wait.patch``    ``cmd_tready`` without the term for a beat 4 that      ``errors``, with the line of
                          waits without ``cmd_tlast``                            `Checks seen failing`_
========================  =====================================================  ======================================

Speed grade
-----------

The speed grade's testbench is the main line's with a single patch, ``levels/svh_top_1600/bench.patch``, which names
``svh_top_1600`` as the instance under test, so that the RTL runs exercise the wrapper and the gate-level runs find
the netlist's top. In the copy under ``build/svh_top_1600/src`` it differs from the checkout's ``tb/`` by that one
line, and ``bench/`` is the same. Every run passes ``+period_ns=0.625``. ``REVISION`` reads 0x0000_1700 through the
model and ring case patches, and ``ring`` checks it.

The speed grade has its own stimulus in three runs, so that its bench alone catches mutants that the block's cases
let through. ``levels/svh_top_1600/case_generator.patch`` adds to ``backpressure`` a block on each lane that blends
cameras 0 and 3 exactly on a rounding tie, to ``lane_disabled`` a fourth frame whose solve reads reciprocal entry
93, and to ``frames`` eight blocks per lane in frame 3 (one in cell 63 of seam 2) and a fifth frame that closes frame
3. ``levels/svh_top_1600/generated_cases.patch`` holds the cases that the patched generator writes, and ``make
LEVEL=svh_top_1600 test-model`` fails when they differ. The workload run is unchanged, with 2.5129 Gpixel/s and the
first pixel at 22 cycles for every block. Three other runs changed their figures:

=================  ==========================  ==========================
run                Gpixel/s, block's cases     Gpixel/s, speed grade's
=================  ==========================  ==========================
``backpressure``   2.2498 (4,132 cycles)       2.1333 (4,675 cycles)
``frames``         0.2835 (30,730 cycles)      0.4030 (40,874 cycles)
``lane_disabled``  0.3830 (21,561 cycles)      0.2329 (31,193 cycles)
=================  ==========================  ==========================

Three deliberate faults must fail the bench on the patched copy:

========================  ======================================================  =====================================
fault                     change                                                  how the bench fails
========================  ======================================================  =====================================
``revision_value.patch``  REVISION reads 0x0000_1500, the main line's value       ``ring``, whose read of 028 expects
                                                                                  00001700
``port_map.patch``        ``cmd_tlast`` and ``fill_tlast`` swapped in the         all 12 runs; ``workload``: lane 0
                          wrapper's port map                                      output word 0: expected 1063d55d,
                                                                                  got 00100402
``framing_wait.patch``    ``cmd_tready`` without the term for a beat 4 that       ``errors``, with the line of
                          waits without ``cmd_tlast``                             `Checks seen failing`_
========================  ======================================================  =====================================

The speed grade's mutant draw differs from ``svh_top``'s, whose two survivors are not in it. With the speed grade's
cases, the bench alone catches 27 of 30 mutants and 18 of 20 in control, and all benches 29 of 30 and 18 of 20
(run ``mut1600_1``, ``signoff run signoff/svh_top_1600.toml --only lock,design,bench,mutants -j 2``), and the whole
sign-off of release 1.7 (run r37) again caught 29 of 30 and 18 of 20 with all benches, leaving 11, 91 and 102. With
the block's cases the bench alone caught 25 of 30 and 16 of 20. The survivors:

=========================================  ============================================================================
mutant                                     reason it survives
=========================================  ============================================================================
7, ``svh_secded_decode.sv:72``, data bit   the bench injects errors only through the ``INJECT`` register, which flips
36 of the correction                       word bit 0 or bits 0 and 1; the fault bench, which flips stored bits,
                                           catches it
10, tile-bank read clock gate held open    the macro's read enable still carries the enable, so only clock activity
                                           changes; the gate checks catch it
11, ``svh_fill_in.sv:64``, ``first_beat``  every beat of a tail packet is taken as a first beat, which only slows the
held in reset                              fill (workload 2.5129 to 2.4997 Gpixel/s); the bench has no throughput
                                           bar, and the sign-off goal of 2.5 Gpixel/s is not a mutant check
91 (control), ``svh_gain_solver.sv:667``,  the old value of ``gain[0]`` is shifted out at the first rotate and never
the start loop skips ``gain[0]``           read; not proved
102 (control), ``svh_fill_in.sv:64``,      after a core reset no block reads a slot, so the hold cannot apply, and the
``first_beat`` reset lost                  last beat of the next fill packet sets ``first_beat`` again
=========================================  ============================================================================

The catch of mutant 106 (``pop`` of the statistics unit stuck at 1) depends on the timing of ``frames``: with 2 to 7
blocks per lane in frame 3 no update waited on a solver read, and with 8, 10 and 12 one did. A change of the
pipeline's timing can therefore lose it.

Mutants
-------

The mutant check counts the design's bench, the fault bench and, since the memory clock gating, the gate check
bench together. It was run on the bench described here with
the default draw, as CI runs it, and with ``--seed 2`` and ``--seed 3``, the two draws used before:

.. code-block:: sh

   signoff run signoff/svh_top.toml --only mutants --out build/signoff/mutants
   signoff run signoff/svh_top.toml --only mutants --seed 2 --out build/signoff/mutants_seed2
   signoff run signoff/svh_top.toml --only mutants --seed 3 --out build/signoff/mutants_seed3

=======  ======================  ======================  ===============================
draw     all modules (bar 85%)   control logic (70%)     the design's bench alone
=======  ======================  ======================  ===============================
default  29 of 30 (96.7%)        19 of 20 (95.0%)        93.3% and 95.0%
seed 2   27 of 30 (90.0%)        17 of 20 (85.0%)        86.7% and 85.0%
seed 3   30 of 30 (100%)         20 of 20 (100%)         93.3% and 100%
=======  ======================  ======================  ===============================

The whole sign-off run r10 (``make signoff``, default draw) gave the same figures as the first row, and coverage as
below. The last column is what binds at a release, where the fault bench does not count. Each draw also had mutants that a
proof showed to change no output (three in the default draw, one in seed 2, two in seed 3), and the default draw set
aside one that acts only through a clock gate's test pin, which is low outside scan.

The memory clock gating of commit e47ff7f added lines to ``svh_tile_bank.sv``, ``svh_stats_ram.sv`` and their
callers, and so moved the default draw. The run ``signoff run signoff/svh_top.toml --only
lock,design,bench,mutants,coverage --out build/signoff/gating_bench``, with the gate check bench as a third bench,
caught 29 of 30 and 19 of 20 (one mutant in all and two in control proved to change no output). The survivors are
``svh_lane.sv:148`` and ``svh_gain_solver.sv:684``, the same two as in release 1.0 (see the table below), and the
whole sign-off of release 1.5 (run r37) left the same two. Every
mutant drawn in the memory wrappers and their clock gates was caught:

================================  ==============================================  ============================
place                             change                                          caught by
================================  ==============================================  ============================
``svh_tile_bank.sv:35``           the fill write stuck at 0 at one bank's         ``stall_latency``
                                  ``wen_in`` pin
``svh_stats_ram.sv:25``           ``ram_enable[1]`` inverted at ``ce_in`` of      ``lane_disabled``
                                  statistics memory 1
``svh_clock_gate.sv:10``          a read gate's test enable inverted at the       ``tail_alias`` of the gate
                                  ``SE`` pin of a write gate, so that bank's      check bench, which sees the
                                  write clock runs in every cycle                 write clock rise with its
                                                                                  enable low
================================  ==============================================  ============================

The last one changes no stored word, since the write enable stays on the macro's pin, so no port shows it. The
functional sign-off run of commit e47ff7f without the gate check bench left it as a survivor (28 of 30). The
design's bench alone now catches 27 of 30 and 19 of 20 (release 1.0: 28 of 30 and 19 of 20). It misses the two
survivors, the gate mutant above and ``svh_stats.sv:448``, which ``secded`` of the fault bench catches as before.

Release 1.2.1 adds the ``REVISION`` decode to ``svh_regs.sv``. The run ``signoff run signoff/svh_top.toml -j 6
--only mutants,coverage`` on it caught 29 of 30 and 19 of 20 again (one mutant in all and two in control proved to
change no output), with the same two survivors (``svh_lane.sv:148`` and ``svh_gain_solver.sv:684``), and the
design's bench alone caught 27 of 30 and 19 of 20. The draw holds no mutant of the new decode, so two were made by hand
in a copy of the RTL, built with the sign-off bench's own commands and run with all twelve plusargs. Each failed
``ring`` alone, and every other run passed:

================================  ==============================================  ============================
place                             change                                          failing lines in ``ring``
================================  ==============================================  ============================
``svh_regs.sv:57``                ``ADDRESS_REVISION`` 8'h0B in place of 8'h0A    three reads of 0x028 got
                                                                                  00000000, and the read of
                                                                                  0x02C got 00001201
``svh_regs.sv:44``                bit 12 of ``REVISION_VALUE`` cleared            three reads of 0x028 got
                                                                                  00000201
================================  ==============================================  ============================

Both stay in the project as deliberate faults of the main line (see `Deliberate faults`_). Runs r21 and r22 caught
both on release 1.2.1, whose sign-off configuration lists its own copies in ``eco/1.2.1/faults``.

The fault runs catch the three mutants that survived the port-level runs before:

==============================  ===============================================  ==================
place                           change                                           caught by
==============================  ===============================================  ==================
``svh_stats.sv:446`` (default)  bit 7 of the saturation value ``20'hFFFFF``      ``secded``, whose
                                inverted                                         saturated cell is
                                                                                 compared word for
                                                                                 word
``svh_secded_decode.sv:72``     the correction of one syndrome stuck at 0        ``secded``
(seeds 2 and 3)
``svh_pixel_datapath.sv:68``    parity check of bits 29:15 of lane 1 camera A    ``tile_parity``
(seed 3)                        taps stuck at 0
==============================  ===============================================  ==================

These survive:

============================  ====================================  ==================================================
place                         change                                reason
============================  ====================================  ==================================================
``svh_lane.sv:148``           ``rst`` inverted in the enable of     Out of reset the gate is then always open, which
(default)                     lane 1's pipeline clock gate          only adds clock edges. A register with no enable
                                                                    is at its idle value whenever the gate would
                                                                    close, because every pixel in flight holds a queue
                                                                    place and keeps ``pipeline_busy`` high. In reset
                                                                    the gate still opens at the first reset edge of a
                                                                    busy lane, because it samples ``pipeline_busy``
                                                                    before that edge clears it, and an idle lane's
                                                                    pipeline registers already hold their reset
                                                                    values.
``svh_gain_solver.sv:684``    ``state == FILTER_READ`` stuck at 1,  ``current_gain`` is read only in
(default)                     so ``current_gain`` loads every       ``FILTER_DIFFERENCE`` and ``FILTER_APPLY``. From
                              cycle                                 ``FILTER_READ`` to ``FILTER_APPLY`` its source
                                                                    (camera, channel and applied gain) does not
                                                                    change, and the next ``FILTER_READ`` loads it
                                                                    again.
``svh_clock_gate.sv:10``,     a lane's clock gate held open         Only clock edges are added, and the registers
``svh_lane.sv:144`` (seed 2)                                        without an enable are idle whenever the gate would
                                                                    close.
``svh_lane.sv:506`` (seed 2)  lane 1 sums the late samples of a     The sums restart at the first sample after every
                              block without statistics              block end, and only a statistics block's sums are
                                                                    sent.
``svh_regs.sv:123`` (seed 2)  the grant flag of request channel 2   A grant on that channel can come one core cycle
                              toggles while idle                    later. The specification (Resets, Leaving a reset)
                                                                    shows cycle by cycle that every served request is
                                                                    acknowledged more than 7 ns before the node reads
                                                                    its status, and that at the end of a core reset
                                                                    only the arming of a channel at E4 decides between
                                                                    done and refused, which no grant takes part in.
                                                                    ``reset_edges`` sweeps a read from E4-5 to E4+3
                                                                    and gets the same answers with the mutant. Only a
                                                                    core reset that asserts within a core cycle of an
                                                                    access could show it, and there the specification
                                                                    allows either status.
``svh_ring_node.sv:113``      answer tags without reset             During a ring reset the tag chain shifts in zeros.
(seed 2)                                                            A reset of at least three ring cycles, the chain's
                                                                    length, leaves at most a stale tag that meets a
                                                                    slot that the reset emptied, so no word shows it.
                                                                    Three cycles is the specification's shortest
                                                                    pulse, which every run asserts.
``svh_tile_bank.sv:13``       write clock of one tile bank          Writes land half a cycle early. A held tail beat
(seed 2; line 36 at 1.1)      inverted                              is written one edge after the running block's last
                                                                    read, ahead packets never write a word that the
                                                                    running block reads, and a command's first read
                                                                    comes cycles after its packets are written. Only a
                                                                    fill that breaks the fill rules, which the model
                                                                    rejects, could show it, so this one stays a miss.
============================  ====================================  ==================================================

Every survivor passed all fourteen runs, among them ``reset_core``, which resets both lanes in mid-block,
``reset_edges`` and ``lane_disabled``, which saturates a seam cell.

The first ``--seed 2`` run, before the idle-line junk, the near-tie blocks, the lane-1-alone ring run, the dim square
and the longer scan-mode window were added, caught 23 of 30 and 15 of 20. Before the fault runs, seed 2 caught 26 of
30 and 17 of 20, and seed 3 28 of 30 and 20 of 20.

Coverage
--------

The coverage check was run with ``signoff run signoff/svh_top.toml --only coverage --out build/signoff/coverage``. It
counts all three benches. The design's bench alone gives the same shares, and so did the run
``build/signoff/gating_bench`` after the memory clock gating. The figures below are from release 1.2.1, whose
``REVISION`` read adds one line and one branch, both covered by ``ring``.

========  =================  ========
measure   covered            share
========  =================  ========
lines     1205 of 1209       99.7%
branches  575 of 580         99.1%
========  =================  ========

Twenty points in constant functions and in code that parameters switch off are not counted. No point is excluded.
The points left cannot be reached by any input in functional mode:

=======================================  =========================================================================
place                                    why no test reaches it
=======================================  =========================================================================
``svh_gain_solver.sv:159``, the else of  The solver's unit clock gate opens only on ``busy``, reset or a solve
``if (start)`` in ``IDLE``               request, and ``busy`` is low exactly in ``IDLE``. Every clocked cycle in
                                         ``IDLE`` therefore has a start. Only ``scan_en``, which forces the gate
                                         open, reaches the else, and in the netlist it also shifts the scan chains.
``svh_gain_solver.sv:367``, the default  The five-bit state register only ever holds one of the 23 named states.
of the state case
``svh_ring_node.sv:91`` and ``:148``,    ``turn`` counts 0 to 2 and each channel tag is a copy of it, so neither
the defaults for channel 3               ever holds 3.
``svh_lane.sv:415``, the clamp of the    The read pointer wraps at ``STORE_LAST``, so it never exceeds it.
queue read index
=======================================  =========================================================================

Scan capture
------------

``make check-scan`` runs the scan bench (``tb/svh_scan_tb.sv``) on the routed netlist. It holds ``scan_en``,
``scan_mode`` and both reset pins high throughout, and shifts a random pattern longer than the longest chain through
all 16 chains at 200 MHz on both clocks. It therefore shows the load and the unload of every capture pattern: the
length and inversion of each chain, and that every bit passes. It shows no capture cycle, because ``scan_en`` never
falls, and every clock gate stays open through its test enable.

The design's bench covers one condition of a capture cycle, in the RTL only. The run ``test=reset_core`` releases
``core_rst_n`` with ``scan_mode`` high and ``scan_en`` low, and the ring script then runs on in that state, so the
bypass that drives both resets straight from their pins is exercised at the functional clocks.

The rest is left to the tester's patterns, which must be simulated on the routed netlist before they are used:

* the capture edge itself, with ``scan_en`` low and each scan flop on its functional input,
* the clock gates on their functional enables in a capture cycle,
* the reset pins as data through the bypass,
* one clock pulsed in each capture cycle, and the change of ``scan_en`` at least one period before and after the
  capture edge, which no timing mode checks.

The capture timing itself is checked by sign-off in the mode ``capture`` (see the specification, Modes and test).

Run time
--------

The twelve runs of the design's bench simulate 188,667 core cycles and take about 1 s of simulation together
(``rtl_simulation_s`` was 1.28 s in the ``--only lock,design,bench`` run of release 1.2.1), against the 40 s that all
runs together may take. The longest run, ``errors``, takes 0.28 s against the limit of 5 s per run. The fault runs add
37,951 core cycles and 0.43 s (``secded`` 0.40 s). The bench check took 71 s, most of it spent building the bench,
the coverage check 108 s, and the three mutant checks 483 s, 556 s and 421 s at four threads. The five runs of the
gate check bench simulate 71,304 core cycles and took 2.0 s together in the coverage build. In the run
``build/signoff/gating_bench``, which shared the machine with a layout run, the bench check took 119 s, the coverage
check 129 s and the mutant check 397 s.

Continuous integration
----------------------

``make ci`` is the test command, and ``.ci/run`` calls it with ``NUM_CORES=8`` on every landing. It checks the three
configurations ``svh_top``, ``svh_one_lane`` and ``svh_top_1600`` from a clean clone, each with the items below.

=================================  ==================================================================================
item                               make targets, for each configuration
=================================  ==================================================================================
model tests and function items     ``test-model`` and ``signoff-function`` with lock, design, bench, mutants and
                                   coverage (``CI_FUNCTION_CHECKS``)
flow through detailed routing      ``flow-place`` and ``route``, then ``check-route``, which fails on a router
                                   violation or negative slack that ``signoff/pending`` does not list
floorplan and scan targets         ``check-floorplan`` and ``check-duplication`` after placement, ``check-scan`` in
                                   ``verify``
early run                          ``signoff-early`` on the placed DEF of each level
digests                            ``check-digests`` of releases 1.5, 1.6 and 1.7
equivalence                        ``check-equivalence`` of the last netlist of each flow
own checks                         ``verify`` (reset, scan shift, SLVT share, port clocks, latency, connectivity,
                                   macro duty); ``verify-rejects`` on ``svh_top``, ``check-level-rejects`` and
                                   ``check-frozen-start-rejects`` on each level
=================================  ==================================================================================

CI runs in lanes of fixed thread counts. The layout lane builds the three configurations one after the other at
eight threads, the count at which every release repeats its digests, and then runs the own checks of the two levels
side by side at four threads each. Beside it, a lane of four runs ``svh_top``'s function items and then its own
checks, and a lane of three runs the function items of ``svh_one_lane`` and then those of ``svh_top_1600``. Each
early run starts on its own, at two threads, as soon as its placement is there: it spends most of its time in one
timing session of one thread (855 s at three threads on ``svh_top`` in a run that waited its turn in a lane, with the
machine's load near one), so in a lane it held back every step behind it. Each step has its own log in ``build/ci``
and waits for the steps whose results it reads. A step whose input failed is not run and counts as failed, and the
other lanes go on, so one run of CI reports every configuration. The own checks read their configuration's function
report, so they follow its function step. The threads given add up to 15, and to 21 while the three early runs
overlap.

Only one make at a time may work in a build folder, because every make stamps the stages that it reads. The copies
of the tree for the levels are therefore made before the lanes start, and the later makes take them as made. An
early run reads the placement while the flow goes on, without stamping it.

Times are those of ``.ci/run`` on a clean clone of commit 2947a24 with an empty home (run r37), counted from the
start of the lanes.

=========================  ============  ===========================================================  ===============
step                       lane          make targets                                                 time (s)
=========================  ============  ===========================================================  ===============
``place_svh_top``          layout, 8     ``flow-place``                                               0 to 70
``layout_svh_top``         layout, 8     ``route gds check-route check-digests``                      70 to 439
``place_svh_top_1600``     layout, 8     ``LEVEL=svh_top_1600 flow-place``                            439 to 512
``layout_svh_top_1600``    layout, 8     ``LEVEL=svh_top_1600 route check-route check-digests``       512 to 818
``place_svh_one_lane``     layout, 8     ``LEVEL=svh_one_lane flow-place``                            818 to 870
``layout_svh_one_lane``    layout, 8     ``LEVEL=svh_one_lane route check-route check-digests``       870 to 1,005
``checks_svh_top_1600``    layout, 4     ``check-equivalence verify check-level-rejects               1,135 to 1,380
                                         check-frozen-start-rejects``
``checks_svh_one_lane``    layout, 4     the same on ``svh_one_lane``                                 1,005 to 1,119
``function_svh_top``       second, 4     ``test-model signoff-function``                              0 to 461
``checks_svh_top``         second, 4     ``check-equivalence verify verify-rejects``                  461 to 745
``function_svh_one_lane``  third, 3      ``test-model signoff-function``                              0 to 468
``function_svh_top_1600``  third, 3      ``test-model signoff-function``                              468 to 1,133
``early_svh_top``          own, 2        ``signoff-early``                                            70 to 1,013
``early_svh_top_1600``     own, 2        ``signoff-early``                                            512 to 1,358
``early_svh_one_lane``     own, 2        ``signoff-early``                                            870 to 1,424
=========================  ============  ===========================================================  ===============

Every step passed, and the lanes ended after 1,424 s. ``.ci/run`` took 1,429 s in all, under the 30-minute aim. The
early run of ``svh_one_lane`` ends last, and the early runs of the two-lane configurations take 943 s and 846 s.

Some checks run in ``make signoff`` and not in CI, because CI must stay near its aim: the views of each configuration
with ``check-views``. The checks of a metal-only fix (its views, the wiring and mask comparisons with its base,
``compare-wiring`` and ``compare-masks``, with their reject cases ``check-wiring-rejects`` and
``check-masks-rejects``, and sign-off's ``frozen`` check of the fix) run in ``make signoff`` for each fix that
``ECOS`` names, and no fix is named on release 1.5. The views alone take about four minutes at eight threads (244 s
for the eleven view steps of a two-lane build).
