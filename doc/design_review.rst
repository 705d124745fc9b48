Design review
=============

The plan was reviewed twice before design work, against the requirements alone, by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification, and the testbench run (``+test=NAME``)
or flow run that covers it. A run listed as open does not exist yet or does not pass; the README lists what is open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At a source step of 1.0, block t reads columns x0 to x0+16 and block t+1 needs x0+16 to x0+32. Column x0+32 is
       column x0 in the 32-pixel window, so a fill for t+1 overwrites pixels that t still reads. An earlier rule also
       deadlocked when a held packet blocked the shared fill port ahead of a packet that the running command needed.
     - serious
     - A block's fill per slot is an ahead packet, written on arrival outside the running footprint, and a tail packet
       that waits until every started block on the slot has issued its last read. The fetch engine sends a block's
       packets after the previous command is accepted and a command after its packets, so a held tail never blocks a
       packet that a running block needs.
     - ``tail_alias`` (bit-exact, with a tail sent early), the throughput figure of ``workload``
   * - R2
     - The solver started when both lanes had started the next frame parity, about 10 cycles before the last old-parity
       block's sums reached the update queue, so they were lost. With one lane idle, its memory was never released and
       the next frame waited forever.
     - serious
     - A lane-enable field. A memory is solved only when no enabled lane is in its frame, no block of its parity is in a
       pipeline and no update for it is queued. A lane that has sent nothing since reset holds no memory.
     - ``frames`` (frame change right after a low seam cell), ``lane_disabled`` (three frames on lane 0)
   * - R3
     - With toggle handshakes, a ring reset alone cleared the request toggle and the core saw a phantom access, and a
       core reset alone replayed the last write. During a core reset the ring answered with stale data.
     - serious
     - Level handshakes in three channels. After a core reset a channel is served only after its request was seen low.
       An answer that finds no acknowledge carries the status "core not available".
     - ``reset_core``, ``reset_ring`` (reset in mid-traffic, ring access at the first ring edge that the node takes
       after the release), ``reset_edges`` (ring reads swept across the end of a core reset, served from E4 on)
   * - R4
     - The gated solver's registers take their synchronous reset only at a clock edge, so with the gate closed the gains
       survived a core reset.
     - serious
     - The synchronized reset forces every clock gate open.
     - ``reset_core`` (gains read back as 1.0 after a reset during an idle solver), the four-state reset simulation
   * - R5
     - A reset asserted between two edges cleared the input registers while ``cmd_tready`` was still high, so the
       fabric counted a beat that the block dropped. ``fill_tready`` and ``out_tvalid`` behaved alike.
     - serious
     - Resets are synchronized for assertion too. The ready and valid flops are cleared first, and the logic behind
       them one cycle later, so a transfer at that edge is taken by both sides.
     - assertion in ``reset_core``: no handshake completes from the fourth core edge after ``core_rst_n`` falls;
       ``reset_edges`` (a reset of the shortest pulse, with beats valid from the first cycle after it); an assertion
       in every run that each reset pin is low for at least three edges of its clock
   * - R6
     - An output stall of 10 cycles left a backlog in the output queue that never drained while blocks ran back to
       back, and later blocks came out after 32 cycles instead of 22.
     - serious
     - The last beat of a command is accepted only when the lane's output path has no backlog.
     - ``backpressure`` (latency of every block after the stall), first-pixel figures of ``workload``
   * - R7
     - With the statistics macros in the south-west, the west half carried about 67% of its free area before growth in
       placement, against 44% in the east.
     - serious
     - The statistics macros stand at the south edge on the boundary between the lanes.
     - floorplan check (``make check-floorplan``) and the first placement's run record
   * - R8
     - The planned outline did not match its stated area, and the cell estimate left out hold buffers.
     - minor
     - The outline is computed from the measured synthesized area at 66%.
     - first synthesis run record
   * - R9
     - The SRAMs have typical views only, so their 218 ps read is derated to 240 ps, leaving about 200 ps for skew.
     - minor
     - Budget 240 ps and hang the SRAM clock pins on the register tree.
     - clock-tree stage (``make cts``): each SRAM clock pin is balanced against the registers behind its own clock
       gate (release 1.1; a buffer of its own fed from a register-tree leaf at 1.0); sign-off timing at SS and FF
       (runs r05 and r06, and the runs of each release)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Loading each toggle from the other side's synchronized toggle during a ring reset made the request toggle cycle
       1, 0, 0 and start two false core accesses every three ring cycles.
     - serious
     - Replaced by the level handshake of R3, which has no toggle to load.
     - ``reset_ring``
   * - S2
     - Seam sums were stored as camera A then B but solved as camera s then s+1, so a block with A = s+1 reversed the
       gains.
     - serious
     - The word holds camera s then camera s+1, the lane swaps its sums when A = s+1, and a statistics command whose
       cameras are not the seam's is discarded as a framing error.
     - ``seam_swap``, ``errors`` (mismatched seam counted)
   * - S3
     - An asynchronously asserted reset gated the ready and valid outputs in mid-cycle, inside the neighbours' setup
       windows.
     - serious
     - Reset assertion is synchronized, so these outputs change only at a clock edge (as R5).
     - ``reset_core`` assertion
   * - S4
     - Ring requests every two cycles arrive faster than one toggle handshake of about three cycles can carry them.
     - serious
     - Three request channels used in turn, and a fixed node delay of six cycles that covers the round trip.
     - ``ring`` (back-to-back bursts)
   * - S5
     - A one-cycle output stall just before a command's acceptance, which the registered ``cmd_tready`` cannot see,
       gave a latency of 23 cycles.
     - serious
     - At least four idle issue cycles between blocks, so such a word drains before the next block's first pixel.
     - ``stall_latency``

Memory clock gating
-------------------

Commit e47ff7f gates the clock pins of all 18 macros with their accesses (see the specification, Clock gating,
Memory clocks). The table lists the cases in which that gating could lose or corrupt an access, the design's answer
to each, and the run that shows it. The runs are those of the gate check bench (``bench/svh_gate_checks.sv``), which
judges every macro clock edge and counts each case. Each run fails when its case never occurs. The counts are from
the sign-off run ``build/signoff/gating_bench``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 22 26 17

   * - id
     - case
     - what could fail
     - how the design meets it
     - covered by
   * - G1
     - A read in the first cycle after the bank was idle.
     - The read clock opens a cycle late, and the block's first taps take the word held from the last read.
     - The read enable is registered at stage 4, a cycle before the read, and the gate's latch takes it while the
       clock is low, so the first read edge passes.
     - ``workload`` (9,436 such reads), and in every run the check that each clock pin rises in every cycle whose
       enable was set
   * - G2
     - A fill write and a read of one bank in one cycle.
     - One port's gate takes the other port's enable, so the write or the read is lost.
     - Each port has a gate of its own under its own enable. A read of the word being written returns the old word,
       and the fill rules keep that word from every pixel that is used.
     - ``tail_alias`` (1,102 such cycles, none on the same word)
   * - G3
     - Back-to-back blocks that switch between one and two cameras, with four idle cycles between them.
     - Slot 1's read clock keeps running into a one-camera block, or starts late for a two-camera block.
     - Slot 1's read enables come from ``advance & two_camera`` of the block being issued, so its gates follow the
       camera count of each pixel.
     - ``workload`` (two starts and three stops of slot 1's reads at the shortest gap)
   * - G4
     - A statistics memory access at the frame swap.
     - The last update of the old frame reads and writes its memory after the lane has moved to the new frame, and
       its clock is gated off.
     - The gate follows the memory's own chip enable, which each access sets for the memory named by the access's
       own parity, whatever frame the lanes are in.
     - ``seam_swap`` (two writes of the old memory within 32 cycles after a lane's first command of the new frame)
   * - G5
     - A core reset asserted in mid-block.
     - A macro is clocked with a stale enable after the reset, or a read in flight at the reset reaches a register.
     - The logic reset clears every memory enable, and the gates close from the edge after. A read at the edge where
       the reset arrives completes, and its data is dropped with the rest of the pipeline.
     - ``reset_core,seed=3`` (macro clocks at 4 of the edges between the pin's fall and the logic reset)
   * - G6
     - Scan shift.
     - A memory gate stays closed in shift, so the macro misses the shift clock.
     - Every memory gate's test enable is ``scan_en``.
     - ``frames`` of the gate check bench, which sets ``scan_en`` and ``scan_mode`` for eight cycles while the core is
       held in reset (all 34 clock pins rose at each of the 8 edges). On the netlist the memory clocks in shift are not
       simulated.

Release 1.2
-----------

Release 1.2 makes the block a base for later metal-only fixes: the pins are frozen at release 1.1, spare cells are
designed in, and the scan capture mode is timed (see the specification, sections Pins, Spare cells and Scan
capture). The RTL is that of release 1.1. The table lists what each change could break and the check or run that
shows it holds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 22 26 17

   * - id
     - case
     - what could fail
     - how the design meets it
     - covered by
   * - F1
     - A release after 1.1 is built from a changed netlist.
     - The pin placer follows the netlist, so pins move along their edges and the chip has to place its
       connections again.
     - Every pin is placed from the pin table of release 1.1 (``flow/pin_table.csv``), and the floorplan stops when
       a port has no row or a row names no port.
     - sign-off ``frozen`` (ports, pins, pin order and outline against release 1.1, built from commit 02628af by
       ``make release-layout``) in run r17, the release run r18 and CI
   * - F2
     - A bug is found after the base layers of the block are made.
     - A fix needs new cells, so every mask is made again.
     - 48 groups of 18 spare cells (gates, XOR, an AO22 as a multiplexer, AOI and OAI, a flop and a clock gate) lie
       within 22 um of every unit's logic, inputs tied low, outputs open, so a fix changes only metal and vias.
     - placement log of run r17 (each unit's distance to its nearest group), ``make check-views`` (spare table
       against the final layout), sign-off ``structure``, ``equiv``, ``gatesim`` and ``power`` in r17
   * - F3
     - Timing repair or the leakage stage meets a spare cell.
     - A spare is sized, split onto tie cells of its own or removed, so the table no longer describes the layout.
     - Spares, their tie cells and tie nets are ``dont_touch`` from placement on.
     - ``make check-views`` in r17 (every spare with its cell, place and tie net); a first try without
       ``dont_touch`` on the flop and clock gate failed it in all 48 groups
   * - F4
     - Scan capture: ``scan_mode`` high, ``scan_en`` low.
     - The reset pins reach every register through the synchronizer bypass, and the gates run on their functional
       enables, in paths that neither functional nor shift mode times.
     - ``constraints/capture.sdc`` times capture at 200 MHz with the port budgets of shift, the reset pins as
       inputs of their domain for setup and hold.
     - sign-off ``slack``, ``constrained``, ``exceptions``, ``sdc`` and ``crossings`` in capture, run r17
   * - F5
     - Both clocks pulsed in one capture cycle.
     - The ring's tree is about 100 ps shorter than the core's, so ring-to-core paths miss hold (36 endpoints, up
       to 79.5 ps, on the release 1.1 layout at FF).
     - The tester pulses one clock in each capture cycle, so data between the domains was set by the last shift
       edge. Those paths keep the bound of the other modes with no hold check, as the capture constraints state.
     - timing of both clocks together at FF on the release 1.1 layout (specification, Scan capture); the capture
       protocol is left to the tester's patterns

Release 1.2.1
-------------

Release 1.2.1 is the first metal-only fix, on the layout of release 1.2. It adds the read-only register
``REVISION`` (see the interface description) with seven spare cells and new wiring on M2 to M7. The plan of the fix
was reviewed before the work, and each row gives the case, its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``REVISION`` changes the next state of bits 0, 9 and 12 of ``ack_data`` in all three channels. Copying the
       cone of each changed register onto spares takes nine decoders and ORs, or a read multiplexer of 30 inputs per
       bit, about 70 cells, while one or two groups of 18 serve the register file.
     - serious
     - The patch is the smallest difference. The decode of word address 0x0A is the product of four nets that the
       base's decoder already drives, and the select joins each bit in front of the gate that drives the shared
       read value, at that gate's input with the most slack: seven spares of one group, listed with their reach
       before routing.
     - patch list of run r20, sign-off ``equiv`` and ``rtl`` against the revised RTL (run r21), ``make
       check-equivalence``
   * - E2
     - An incremental route of the touched nets also moves neighbours and clock trunks, and can stop on untouched
       nets. Hold at FF had +7.8 ps in release 1.2, and a group has only one buffer and two inverters to repair it.
     - serious
     - Only the 15 patch nets are routed. Every other net is held as special wiring, which the router sees only as
       an obstruction, and the routed patch nets are spliced into the base's wiring. A comparison of the two DEF
       files must list no other net.
     - ``make compare-wiring`` in run r20 and CI, its reject cases, hold at FF in every mode in run r21
   * - E3
     - Each DRC draw is random and takes about 40 minutes, and nine draws on release 1.2 left half of the west column
       unjudged, where the register file sits, so "windows with changed wiring are judged" cannot be aimed.
     - serious
     - The windows that hold changed wiring are found from the wire comparison, seeded draws run until each is
       judged, and a window left unjudged is listed as open with its wire length.
     - DRC window record of release 1.2.1 (run r23)
   * - E4
     - ``make release-layout`` had no entry for release 1.2 and built at seven threads, while 1.2 was built at
       eight, and the flow repeats only at a fixed thread count. The frozen check would hold the fix to a start
       that differs from the released layout.
     - serious
     - Release 1.2 is listed at commit 841dbac and every release is rebuilt at eight threads. The rebuild must give
       the digests of 1.2's final DEF and GDS (``releases/1.2.digests``) before the fix starts.
     - digest comparison in run r20, every ``make signoff`` and CI
   * - E5
     - The ring case expected 0x028 to read zero, the model returned zero there, and ``check-views`` failed on any
       spare output that drives a net.
     - minor
     - The model, the generated ring case and the spare table change with the RTL. The table lists each used spare
       with its function and nets, and any other driven spare output still fails.
     - sign-off ``bench``, ``gatesim``, ``mutants`` and ``faults`` (two deliberate decode faults) in run r21, ``make
       check-views`` and ``check-views-rejects``

Release 1.3
-----------

Release 1.3 is the one-lane derivative ``svh_one_lane``, a second hard macro of the same design at ``LANES = 1``
(see the specification, One-lane derivative). Its plan was reviewed before the work in the same way, and each row
gives the case, its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The main line holds release 1.2, so on the derivative a ring read of 0x028 would return zero, and ``CONTROL``
       would reset to 0x6 with a writable lane 1 bit. Editing ``svh_regs.sv`` on the main line would move the
       context of ``eco/1.2.1/rtl.patch``, which applies with no fuzz, and change the input of the 1.2 synthesis,
       on which the 1.2 digests and the frozen check of 1.2.1 depend.
     - serious
     - Every change of the derivative to a file that ``svh_top``'s build reads is a patch in ``levels/svh_one_lane``
       (registers, output merge, model, case generator, model tests, testbench), applied to a copy under
       ``build/svh_one_lane``. ``REVISION`` reads the derivative's own value and the lane mask has lane 0's bit
       alone (``CONTROL`` reads 0x2 after reset). A patch that no longer applies stops the copy with its name. Only
       files that ``svh_top``'s build never reads were added on the main line.
     - ``ring`` and ``missing_lane`` of the derivative (``REVISION`` and ``CONTROL`` after reset and after a write
       of 0x6) and its faults ``lane_mask`` and ``revision_value`` (runs r29 and r37), ``make LEVEL=svh_one_lane
       check-level-rejects`` in CI
   * - D2
     - ``REVISION``'s base-layer field 0x13 would repeat if the two-lane block's next base-layer release were also
       called 1.3, and ``ID`` is the same on both macros. ``make release-layout RELEASE=1.3`` built ``svh_top``, so
       the derivative's base could not be rebuilt for a metal-only fix.
     - minor
     - Release numbers count for the repository, so a later base of ``svh_top`` is 1.4 or later. ``CONTROL`` bit 2
       tells the macros apart. ``RELEASE_LEVELS`` names the level of a release beside its commit, ``make
       release-layout`` builds that level, and ``releases/1.3.digests`` names it.
     - ``make release-layout RELEASE=1.3`` rebuilt the derivative from commit 50e879c to its digests (run r29)
   * - D3
     - ``make ci`` took 1,684 s, 116 s under the 30-minute aim, with the block's build pinned at eight threads. The
       derivative's flow, early run, checks, equivalence and a second bench job had no schedule.
     - minor
     - The derivative's flow with its early run and equivalence, and its function checks, run as two jobs beside
       the block's from the start of ``make ci``; its own checks follow. ``make ci`` is timed on a clean clone
       before landing, and past 30 minutes the ECO's frozen check moves to ``make signoff``.
     - the measured time of ``make ci`` in the README

Release 1.4
-----------

Release 1.4 is the speed grade ``svh_top_1600``, the two-lane block at a core clock of 1.6 GHz (625.0 ps) in the
place of ``svh_top`` (see the specification, Speed grade). Its plan was reviewed before the work in the same way. The
budgets were recomputed: the period loses 48.4 ps, so the worst path of release 1.2.1 goes from +15.1 ps to -33.3 ps.
``cmd_`` and ``fill_`` keep 265 ps inside the block and ``out_`` 335 ps, and the output slack of ``cmd_tready`` falls
from +84.8 ps to +36.4 ps. The workload's cycles give 2.513 Gpixel/s against a peak of 3.2, and about 347 um2 of cell
growth fits in the frozen outline before the floorplan check's bound of 67%. IR drop comes to about 1.2%, ``make
signoff`` to about four hours and ``make ci`` to at least 2,070 s. Each row gives the case, its severity, the fix and
the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first plan served four views with the front view at 4K120, 2.5 Gpixel/s in all. Each lane carries two
       views, so the lane with the 4K120 view and a 4K60 view needs 1.493 Gpixel/s, while one lane sustains 78.5% of
       its 1.6 Gpixel/s peak, 1.256. The workload mixes the views equally, so its 2.51 Gpixel/s could not show the
       shortfall.
     - serious
     - The chip clocks the block from a 1.6 GHz clock that it already has, and every view stays at 60 frames. The
       goal of at least 2.5 Gpixel/s holds the block's cycles, failing on a loss of more than 0.5% of them, and
       claims no view above 60 frames.
     - ``workload`` of the speed grade against the locked goal: 2.5129 Gpixel/s, first pixel 22 cycles for every
       block (run fn1600)
   * - S2
     - A 4K120 view on a frame parity of its own would make its lane change parity every 8.33 ms, reopen a
       statistics memory that the other lane still uses, and leave the lane idle for 8.33 ms in every 16.67 ms.
     - serious
     - No view runs above 60 frames (S1), so the frame and parity rules stay as released.
     - ``frames`` on the speed grade (run fn1600)
   * - S3
     - ``make ci`` took 1,810 s with three configurations. A fourth two-lane flow with its function job and
       equivalence check adds at least four minutes on 15 cores, and the plan moved nothing out of CI.
     - serious
     - CI runs by a schedule of lanes and threads (verification plan, Continuous integration). It keeps for every
       configuration what the requirements name. Release 1.2.1's views, wiring and mask comparisons and the ECO's
       ``frozen`` check ran in ``make signoff`` while the main line built release 1.2, and leave both with it.
     - ``make ci`` timed on a clean clone: 1,883 s (run r35, commit aed7cba), 83 s over the 30-minute aim (README, Status)
   * - S4
     - The testbench instantiates ``svh_top``, so a gate-level run on the ``svh_top_1600`` netlist finds no such
       module, and the RTL runs never pass through the wrapper. The plan also named a bench patch of release 1.2.1
       that does not exist.
     - serious
     - One bench patch, ``levels/svh_top_1600/bench.patch``, names ``svh_top_1600`` as the instance under test.
       ``REVISION`` reads 0x0000_1700 through the speed grade's RTL, model and ring-case patches.
     - sign-off ``bench`` and ``gatesim`` on ``svh_top_1600`` (runs fn1600 and r34 on release 1.4, run r37 on
       release 1.7), ``ring`` reading 0x0000_1700, and the deliberate faults ``revision_value`` (the main line's
       0x0000_1500, fails ``ring``) and ``port_map`` (``cmd_tlast`` and ``fill_tlast`` swapped in the wrapper, fails
       all 12 runs)
   * - S5
     - The ``out_tready`` path uses 673.4 - 270 - 20 - 15.1 = 368.3 ps at release 1.2.1, not about 370, so it is 33.3
       ps short at 625.0 ps.
     - minor
     - The figures of the plan were corrected. The flow's repair closed the path without a change of RTL.
     - sign-off ``slack`` at SS after the first routing: +15.6 ps on ``out_tready`` to ``head_word[3]``, 235 ps
       from the port to the register against 368 ps before repair (run t1600_slack, record r33)

After release
-------------

This fault was found after release, and releases 1.0 to 1.4 carry it. The row gives the failing case, its severity,
the fix and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A command whose beat 4 comes without ``cmd_tlast`` is discarded, but the register that drives
       ``cmd_tready`` decided the beat-4 slot on the header's last-beat conditions alone. The beat waited for the
       header's packet, frame, issue and clearing conditions. A mis-framed stream often carries a header that names
       a packet that is never sent, and a fetch engine that keeps rule 2 of Fill sends no more packets until the
       command is accepted, so the command port stopped for good, with every later command of both lanes behind it.
     - serious
     - A beat 4 that waits without ``cmd_tlast`` raises ``cmd_tready`` for the next cycle
       (``unframed_beat_waiting`` in ``svh_cmd_in.sv``), so it is taken one cycle after it appears, and the lane's
       start stays low. The mend changes the base layers, so ``svh_top``, ``svh_one_lane`` and ``svh_top_1600``
       carry it as releases 1.5, 1.6 and 1.7.
     - ``errors`` with a mis-framed command whose header names packet 7 for slot 0 of lane 0, which slot 0 never
       completes, and the bench's check that every beat 4 without ``cmd_tlast`` is taken within 4 cycles; the
       deliberate faults ``framing_wait`` on all three configurations; sign-off ``bench`` (run r37)
