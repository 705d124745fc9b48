Kurtatsch-SVH specification
===========================

Kurtatsch-SVH is a photometric harmonizer for a four-camera surround view. It has two lanes. Each lane composites one
16x16 output block at a time, one pixel per core cycle, from the source windows of at most two cameras. A gain solver
measures the brightness of neighbouring cameras along the four seams once per frame and matches their gains. The block
is one flat hard macro, ``svh_top``, on ASAP7 at 1.485 GHz with 18 SRAM macros.

Port, beat and register formats are in the interface description (``doc/interface.rst``). This document gives the
behaviour and the exact arithmetic. The reference model in ``model/`` follows it bit for bit.

Clocks and throughput
---------------------

============  ===========  ===========================================================
clock         period       contents
============  ===========  ===========================================================
core_clk      673.4 ps     everything except the ring node (2.5 x 594 MHz)
ring_clk      10 ns        ring node and its side of the register handshakes
============  ===========  ===========================================================

The clocks are asynchronous to each other. Four 4K60 views need 4 x 3840 x 2160 x 60 = 1.99 Gpixel/s. Two lanes at
1.485 GHz give 2.97 Gpixel/s at most. Each block costs 256 issue cycles plus at least four idle issue cycles (see
`Command acceptance and latency`_), so two lanes sustain at most 2 x 1.485 x 256 / 260 = 2.92 Gpixel/s. The speed
grade ``svh_top_1600`` runs ``core_clk`` at 625.0 ps (1.6 GHz) with the same cycles (see `Speed grade`_).

How close the block comes to that bound depends on the order in which the fetch engine sends commands and fill
packets, because the two lanes share both input ports. Keep to these rules:

* Send a tail packet shortly before the running block's last read, not right after the ahead packet. Its first beat
  is held until that read (see `Fill`_), and while it is held the fill port takes no beat for either lane.
* Send a lane's command shortly before the lane can take it, which is after its tail packet or, for a block without
  one, near the end of the running block's issue. A last beat that waits holds the command port, so the other lane's
  command waits behind it. The two lanes' commands then alternate on the port.
* Keep every frame longer than a solve (see `Solve time`_), because the first command of a frame waits for the solve
  of the frame before last (see `Frames`_). Two 4K60 views make a frame of 64,800 blocks on each lane.

The testbench's ``workload`` run keeps the first and third rules but not the second. The bench gives each input port
to the lanes in turn, for a whole command or fill packet. Once a lane's command has been taken, the lane sends the
next block's ahead packets at once, its tail packets 240 cycles after that command less the ahead packets' beats
(about 20 cycles before the running block's last read), and its command right after its packets. A block without a
tail packet therefore sends its command early, and its last beat holds the command port until the lane can take it.
Each lane sends 6 blocks in its first frame and 8 in its second, so no frame waits for a solve.

Run r36 sent the same traffic in other orders and frames on ``svh_top``. With commands held back, a block without a
tail packet waits as one with a tail packet does, so every command comes about 240 cycles after the lane's previous
one. With tail packets at once, they follow the ahead packets without the wait.

========================================  ==============================  ========  ===========
order                                     blocks of a lane in each frame  Gpixel/s  run
========================================  ==============================  ========  ===========
``workload``                              6 and 8                         2.3323    r17 and r36
``workload``                              24 and 26                       2.5720    r36
commands held back                        6 and 8                         2.7541    r36
commands held back                        24 and 26                       2.7824    r36
commands held back, tail packets at once  6 and 8                         1.7765    r36
``workload``                              24, 24, 24 and 24               2.1519    r36
``workload``                              6, 6, 6 and 6                   0.8176    r36
========================================  ==============================  ========  ===========

A fetch engine that breaks the first rule or the third can therefore fall below the 2.0 Gpixel/s of four views.

Lanes
-----

The parameter ``LANES`` (1 or 2, default 2) sets the number of lanes. Views 0 and 1 go to lane 0, views 2 and 3 to
lane 1 (the lane is view bit 1). With ``LANES = 1`` the block is the derivative ``svh_one_lane`` (a wrapper with the
ports of ``svh_top``, see `One-lane derivative`_). It has lane 0 with its two camera slots and eight tile banks, and
the command, fill, output, statistics, solver and ring units of ``svh_top``. A command for lane 1 is discarded as a
framing error, and a fill beat for lane 1 is dropped. The output merge registers lane 0's half of the beat alone, and
lane 1's half (``out_tdata[63:32]`` and ``out_tkeep[7:4]``) is tied to zero. The lane-enable field of ``CONTROL``
holds lane 0's bit alone, so bit 2 reads zero and ignores writes. The frame rules are unchanged: a memory is solved
when lane 0 has moved to the other parity, no block of the memory's parity is in the pipeline and no update for it
is queued.

The derivative shows two 4K60 views, which need 2 x 3840 x 2160 x 60 = 0.995 Gpixel/s. Its one lane gives at most
1.485 Gpixel/s, and with the same idle issue cycles between blocks the two-view ``workload`` run sustains 1.445
Gpixel/s against the goal of 1.0 (sign-off run r29). The first pixel still comes exactly 22 cycles after the
command's acceptance.

Each lane has two camera slots. Slot 0 holds the window of the command's camera A and slot 1 that of camera B. A slot
is four two-port tile banks of 128 words of 64 bits. It holds a rolling 32x32 window of one camera: source pixel
(X, Y) is stored at window position (X mod 32, Y mod 32).

Window layout
~~~~~~~~~~~~~

With x = X mod 32 and y = Y mod 32:

* bank = 2 x (y bit 0) + (x bit 1), so the bank number is {row bit 0, pair bit 0} where pair = x / 2,
* word address = 8 x (y bits 4:1) + (x bits 4:2),
* half = x bit 0 (bits 31:0 of the word for an even x, bits 63:32 for an odd x).

A stored pixel is 32 bits: the 30-bit RGB value (R in 29:20, G in 19:10, B in 9:0), bit 30 is the even parity of bits
14:0 and bit 31 the even parity of bits 29:15 (each parity bit makes the XOR of its group and itself zero). The parity
code is the plain parity of Fast Error Correction Code Generation, section 3.1. Any 2x2 window
{x, x+1} x {y, y+1} reads from the four banks in one cycle.

Fill
~~~~

A fill beat writes a 4x2 patch (four columns, two rows) into one slot: one word into each of the slot's four banks at
the same address. Parity is generated on arrival. A fill packet is one or more beats to one slot, the last with
``fill_tlast``. Packets are numbered per slot, modulo 64, and each beat carries its packet's number. When the last beat
of a packet is written, the slot's completed packet number becomes that number. After a core reset it is 63.

A packet whose first beat carries the tail flag is a tail packet. Its first beat is held at the fill input, and
``fill_tready`` stays low, until no block started on that slot has a bank read still to issue. The rest of the packet
then follows without a hold. ``fill_tready`` is low for at least the cycle after the first beat of every tail packet
is taken, also when nothing holds it. Other packets are written on arrival. The fetch engine must keep these rules,
and the design relies on them to read consistent windows:

1. A block's packets for a slot are an ahead packet, written outside the footprint of the block running on that slot,
   and a tail packet for the part that aliases it. Either can be missing.
2. A block's packets are sent only after the previous block's command on that lane has been accepted, and a command
   only after all the packets it names.
3. Every source pixel that a block reads is resident when its command is accepted.

A bank read and a write to the same word in the same cycle return the old word. Rules 1 and 2 keep this case from
reaching a pixel that is used.

Commands
--------

A command is five beats on the command port. The last beat carries ``cmd_tlast``. The command input assembles the
beats, checks the framing and passes the command to its lane. A command is discarded and counted in the framing error
counter when any of these holds:

* ``cmd_tlast`` comes on beat 0 to 3 (the beats so far are dropped and the next beat is beat 0),
* beat 4 comes without ``cmd_tlast`` (beats are dropped up to and including the next one with ``cmd_tlast``),
* the lane is disabled in the lane-enable field, or does not exist,
* statistics are enabled on a two-camera command whose cameras are not the seam's cameras s and s+1 mod 4 (in either
  order), where s is bits 7:6 of the seam cell index.

A discarded command is taken at the port and has no other effect. A command discarded for its header (the last two
cases) is taken without waiting for the lane, packet and frame conditions of `Command acceptance and latency`_. So
is a beat 4 without ``cmd_tlast``, which is taken at most one cycle after it appears.

Command acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first four beats are accepted whenever the command input has room. The last beat of a command that is not
discarded (beat 4 with ``cmd_tlast``) is accepted only when all of these hold, so that the latency does not depend on
what came before:

* the lane's issue stage has issued the last pixel of its previous block (if any),
* the lane's output path holds no backlog (no word that has waited longer than its fixed passage),
* the slots that the command uses have completed the packets that it names,
* the command's statistics memory may be opened (see `Frames`_),
* the statistics memories have been cleared after reset.

``cmd_tready`` is registered, so it reflects these conditions one cycle late. The first pixel of the command's block is
issued three cycles after the cycle in which the last beat is accepted, so at least four issue cycles stay idle between
two blocks of a lane. An output stall in the cycle before acceptance, which ``cmd_tready`` cannot see, leaves at most one
word of backlog, and that word drains in the idle cycles.

With every source pixel resident and ``out_tready`` high from the acceptance on, the block's first pixel is taken at
exactly the 22nd core edge after the edge that takes the last beat. It stands on ``out_tdata``, with its lane's
``out_tkeep`` bits high, from the 21st edge. Its remaining pixels follow one per cycle in raster order. An output
stall only stops the issue stage (see `Output`_), never the pipeline.

Pixel pipeline
--------------

Pixel (u, v) of a block (u the column and v the row, both 0 to 15, raster order with u fastest) is computed for each
camera k in use as follows. All values are unsigned unless said otherwise, and every step is exact until the single
rounding.

Source position
~~~~~~~~~~~~~~~

The command gives four corners per camera, P00, P10, P01 and P11, the 13.6 source positions of output positions
(0,0), (16,0), (0,16) and (16,16). x and y are treated alike. With dL = P01 - P00 and dR = P11 - P10 (signed), the
position in units of 2^-14 pixel is

    S(u, v) = 256 P00 + 16 dL v + 16 (P10 - P00) u + (dR - dL) u v

which is the exact bilinear map of the corners. The lane computes it incrementally: at the start of row v,
S = 256 P00 + 16 dL v and the step along the row is 16 (P10 - P00) + (dR - dL) v, and each pixel adds the step to the
previous pixel's position in one cycle. The sampled position is

    xi = S_x >> 14 (13 bits),  fx = (S_x >> 8) mod 64,  and the same for y.

Corners must lie within 0 to 8191 + 63/64. Positions are then never negative.

Bilinear sample
~~~~~~~~~~~~~~~

The taps are T00 = W(xi, yi), T10 = W(xi+1, yi), T01 = W(xi, yi+1) and T11 = W(xi+1, yi+1), where W is the camera's
window and the coordinates are taken modulo 32. For each channel c (R, G, B):

    B_c = T00_c (64 - fx)(64 - fy) + T10_c fx (64 - fy) + T01_c (64 - fx) fy + T11_c fx fy

B_c is a 22-bit value in units of 2^-12. A tap whose stored parity does not match counts as a parity failure; the
stored value is used as it is.

Gain
~~~~

    G_c = B_c x gain(k, c)

where gain(k, c) is the frame's Q2.14 gain of camera k and channel c (16 bits). G_c has 38 bits in units of 2^-26.

Blend
~~~~~

The blend weight is a Q0.10 value w. From the command's start weight w0 (10 bits) and signed steps sx and sy (12 bits
each, in units of 2^-10),

    w(u, v) = min(1023, max(0, w0 + sx u + sy v))

computed in signed arithmetic. For a two-camera command

    Sum_c = G_A,c (1024 - w) + G_B,c w

and for a one-camera command Sum_c = 1024 G_A,c. Sum_c has at most 49 bits in units of 2^-36.

Rounding and clamp
~~~~~~~~~~~~~~~~~~

Sum_c is rounded once to an integer, half to even: with q = Sum_c >> 36 and r = Sum_c mod 2^36, q is incremented when
r > 2^35, or when r = 2^35 and q is odd. The output channel is min(q, 1023).

The output word carries the 30-bit result, an error flag that is set when any tap of any camera in use failed its
parity (all four taps of each camera are checked, whatever their weight), and a last flag on pixel (15, 15).

Stage allocation
~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the command's last beat is accepted. The pipeline positions are fixed.

=========  ===============================================================================
cycle      stage
=========  ===============================================================================
1 to 2     header and corner registers, edge and row steps from the corner differences
3          position register of pixel n and the step to pixel n+1 (issue)
4          bank addresses, half and bank selects of the next position, registered by each bank
5          bank read (218 ps typical, budgeted 240 ps) and sample multiplexer into the tap registers
6          parity check and bilinear weights
7 to 9     bilinear products and sum, 22 bits per channel
10 to 12   camera gain, 22 x 16 bits
13 to 16   blend products and sum, full precision
17         round half to even
18         clamp and pack with the error and last flags
19 to 21   output queue and merge
22         output register (``out_tdata``)
=========  ===============================================================================

Output
~~~~~~

Each lane has an output queue of 32 words. A pixel is issued into the pipeline only when a queue place is reserved for
it, so an output stall stops the issue stage and never a pipeline stage or a bank read in flight. The merge takes the
head word of each lane whose queue is not empty and places it in that lane's half of the output beat. The lanes are not
aligned with each other: ``out_tkeep`` marks the valid halves (``out_tkeep[3:0]`` for lane 0, ``out_tkeep[7:4]`` for
lane 1) and ``out_tvalid`` is their OR. A beat is taken when ``out_tvalid`` and ``out_tready`` are both high.

Statistics
----------

A two-camera command with statistics enabled adds its block's samples to one seam cell. The seam cell index (8 bits)
holds the seam s in bits 7:6 and the cell in bits 5:0. Seam s lies between cameras s and s+1 mod 4. For each camera in
use and each channel, the lane sums the sample B_c >> 12 (the bilinear value truncated to 10 bits) over the block's 256
pixels, giving six sums of 18 bits.

When the block's last pixel has been sampled, the lane queues an update of the cell's word in the statistics memory of
the command's frame parity. The word holds camera s's sums (R, G, B) in bits 59:0 and camera s+1's sums in bits 119:60,
20 bits each. When camera A is s+1 the lane's sums are swapped into that order. The update reads the word, corrects it,
adds the six sums with saturation at 2^20 - 1, and writes it back. Updates from both lanes are served one at a time in
the order in which they were queued. Addition is commutative, so the order between lanes does not change a result.

SEC-DED code
~~~~~~~~~~~~

Each 128-bit word is a Hamming code over 127 positions plus an overall parity bit, as in Fast Error Correction Code
Generation, section 3.1, with check bits at the power-of-two positions:

* data bit i (0 to 119) sits at the i-th position from 1 to 127 that is not a power of two (data bit 0 at position 3,
  bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on),
* check bit j (0 to 6) sits at position 2^j and is stored in word bit 120 + j; it makes the XOR of all positions whose
  index has bit j set equal to zero,
* word bit 127 makes the XOR of all 128 bits zero.

On a read the syndrome is the XOR of the indices of all positions that hold a 1, and P is the XOR of all 128 bits.

=========  ======  ===============================================================
syndrome   P       result
=========  ======  ===============================================================
0          0       no error
any        1       single error: the position given by the syndrome (or bit 127 when the syndrome is 0) is
                   corrected and the corrected counter is incremented
not 0      0       double error: the uncorrected counter is incremented and the data is taken as zero
=========  ======  ===============================================================

A word of all zeros is a valid code word, so clearing writes zeros.

Frames
------

Each command carries a frame parity, which selects one of the two statistics memories. Every enabled lane must send
at least one block in every frame, and frames follow each other with alternating parity. A lane starts a new frame
with its first command after reset and with every command whose parity differs from its previous command's.

Each memory is in one of four states:

==========  ====================================================================================
state       meaning
==========  ====================================================================================
free        cleared, not used by any frame
open        used by the current frame; lanes may start that frame on it
closing     some lane has moved on to the other parity; lanes still in the frame go on using it
solving     the solver is reading and clearing it
==========  ====================================================================================

A command of parity p may be accepted only if memory p is free or open, or if its lane is already in the frame of
parity p (memory p is then open or closing). Accepting a command on a free memory makes it open. When a lane moves from
parity p to the other parity, memory p becomes closing. A closing memory goes to solving when no enabled lane is still in
its frame, no block of its parity is in any lane's pipeline, and the update queue holds no update for it. The solver
then reads and clears the memory and computes new gains, and the memory returns to free.

Send every enabled lane's first command of frame f+1 before any lane's first command of frame f+2. A command of frame
f+2 waits for the memory that a lane still in frame f holds, and while it waits it holds the command port that this
lane needs to move on, so the port stops for good.

A lane takes the current applied gains (or the manual gains, in manual mode) when it starts a frame, and keeps them
for the whole frame. Because memory p can only be reopened after it has been solved, the blocks of frame f use the gains
that result from solving frames 0 to f-2 in order, except those of a lane that was dropped from a frame while it was
disabled (see below). The first two frames after reset use gains of 1.0 (16384).

A disabled lane stays in its frame until that frame's memory starts its solve, and is then dropped from it. Enabled
again after that, it starts a new frame with its next command and takes the gains applied at that time, which can be
newer than those of the other lane's blocks in the same frame.

Gain solver
-----------

The solver runs the same arithmetic for each channel c separately. For each of the 256 words (cell i, seam s = i >> 6),
it decodes the word (counting errors as above) and takes a = (camera s sum) >> 8 and b = (camera s+1 sum) >> 8, two
12-bit values. It accumulates for each seam

    Saa_s = sum of a a,   Sbb_s = sum of b b,   Sab_s = sum of a b

(30 bits each) and writes zero to the word. With the regularization L = lambda << 12, where lambda is the 16-bit
register value (never zero), the fit minimizes

    sum over seams of (g_s a - g_{s+1} b)^2 over the cells, plus L times the sum over cameras of (g_i - 1)^2

and its normal equations are solved by eight Gauss-Seidel sweeps over cameras 0, 1, 2 and 3, starting from g = 16384 for
every camera. For camera i, with previous camera p = (i + 3) mod 4 and next camera n = (i + 1) mod 4:

    num = L x 2^14 + Sab_i g_n + Sab_p g_p
    den = Saa_i + Sbb_p + L
    g_i = min(65535, divide(num, den))

Each update uses the newest value of both neighbours, so camera 3 uses camera 0's value from the same sweep.

The division uses a 256-entry reciprocal table and one Newton step. With k the index of den's leading one:

    m  = den << (31 - k)                       32 bits, bit 31 set
    t  = (m >> 23) mod 256
    r0 = floor(2^25 / (2 (256 + t) + 1))         the table, 16 bits
    x  = m >> 15                               17 bits
    e  = 2^33 - x r0
    r1 = (r0 e) >> 28                          21 bits at most
    divide(num, den) = (num r1) >> (20 + k)

Temporal filter
~~~~~~~~~~~~~~~

For every camera and channel, the applied gain h moves toward the solution g:

    d = g - h,  step = min(((abs(d) (fraction + 1)) >> 8), max_step),  h = h + sign(d) step

where fraction (8 bits) and max_step (16 bits, Q2.14) are registers. The applied gains are 1.0 after a core reset.

Solve time
~~~~~~~~~~

A solve takes 8,870 core cycles from the memory's change to solving to its return to free when the leading one k of
every denominator is at bit 24 or below. Each of the 96 divisions (eight sweeps of four cameras in three channels)
takes k - 24 cycles more where k is above 24, so a solve takes at most 8,870 + 96 x 7 = 9,542 cycles (6.4 us). The
solve starts three cycles after the command by which the last enabled lane leaves the frame is accepted, or later if
a block of the frame is still in a pipeline or its update is still queued. The testbench measured
8,870 cycles in the ``workload`` run and in the first two solves of the ``frames`` run, and 9,254 in its third solve,
where lambda is 0xFFFF and every k is 28 (run r36).

Register ring
-------------

The ring node passes every ring word through a fixed delay of six ``ring_clk`` cycles. Ring traffic is in two-word
packets on consecutive cycles: a header and a data word. A request addressed to this node (node field equal to the
parameter ``NODE_ID``, default 1, with the response bit clear) is answered in the same pass: the node replaces the two
words with its answer as they leave it.

Every register lives in the core domain. Each access crosses through one of three request channels, used in turn. A
channel holds the address, data and direction stable and raises its request level, which the core synchronizes in two
stages. The core performs the access, captures read data in the channel and raises its acknowledge, which the ring node
synchronizes in two stages. The node then lowers the request, and the core lowers the acknowledge. A channel takes about
six ``ring_clk`` cycles for one access, and requests can arrive every two cycles, so three channels keep up with a
continuous burst. The answer is due five cycles after the request's data word, and the core's part takes under three
``core_clk`` cycles, so the acknowledge is always seen in time in normal operation.

When the acknowledge has not been seen when the answer is due, the answer carries the status "core not available" and
the request is withdrawn. This covers the core being in reset or having just left it.

The read-only register ``REVISION`` gives the release of the layout: the base-layer release and the metal revision on
that base. ``ID`` is the same in every release, and the chip's software reads ``REVISION`` to tell metal revisions of
one base apart. Its value and the addresses of all registers are in the interface description.

Resets
------

Each domain has an active-low reset pin. A reset of one domain alone returns that domain to idle, drops its work in
flight, and leaves the other domain running.

Each reset pin is synchronized in its own domain by two flops, for assertion as well as release, so every output of the
block changes only at a clock edge. The synchronized reset first
clears the registers that drive ``cmd_tready``, ``fill_tready`` and ``out_tvalid`` (and ``ring_out_valid``), and resets
the logic behind them one cycle later. A transfer that completes at the edge where the ready or valid flop falls is
therefore taken by the logic before that logic is reset, and both sides count it. While a domain is in reset no port
behind it accepts a transfer. The synchronized reset forces every clock gate of its domain open, so gated registers see
their reset. The memory clock gates are the exception (see `Memory clocks`_). In scan mode the synchronizers are
bypassed and the pin drives the reset directly.

=========================  ==============================================================================
event                      what is seen
=========================  ==============================================================================
core reset alone           ``cmd_tready``, ``fill_tready`` and ``out_tvalid`` fall at the third core edge after
                           the pin falls (the fourth when the first synchronizer flop resolves late). Commands, fill packets, pixels and statistics in flight are
                           dropped. After release, both statistics memories are cleared (512 cycles), gains are 1.0,
                           every completed packet number is 63, then ``cmd_tready`` and ``fill_tready`` rise. Ring
                           requests that reach the core while it is in reset or clearing its request channels get the
                           status "core not available". Register values return to their reset values.
ring reset alone           ``ring_out_valid`` falls at the third ring edge after the pin falls (the fourth when the
                           first synchronizer flop resolves late). Ring words in the node are dropped. A request
                           channel that is open in the core is finished by the core and its answer is lost. Once
                           released, the node passes words again after its fixed delay. The core keeps running.
=========================  ==============================================================================

After a core reset, each request channel on the core side ignores its request until it has seen the request low once,
so a request raised before the reset is never performed after it. On the ring side a channel is used again only when
both its request and its synchronized acknowledge are low, so an acknowledge left over from before a ring reset cannot
complete a new request.

Minimum pulse
~~~~~~~~~~~~~

==============  ===============================  ========
pin             shortest pulse                   duration
==============  ===============================  ========
``core_rst_n``  low at three ``core_clk`` edges  2.02 ns
``ring_rst_n``  low at three ``ring_clk`` edges  30 ns
==============  ===============================  ========

The second synchronizer flop clears the ready and valid flops, and the third resets the logic behind them one edge
later. The ready and valid flops must therefore still be held in reset at the edge where that logic leaves its
reset. After a single low edge they load again from logic that has not been reset yet, so ``cmd_tready`` can rise
while the statistics memories are being cleared, and a word in the ring node's delay line can leave after the reset.
Two low edges are enough when every flop resolves in time, and the third covers a first flop that resolves late.

Leaving a reset
~~~~~~~~~~~~~~~

Edges are counted from the rise of the pin. E1 is the first rising edge of the domain's clock after it, and E4 is the
first edge at which the logic behind the ports runs.

======  ================================================  ==============================================
edge    core                                              ring node
======  ================================================  ==============================================
E1      the first synchronizer flop takes the pin         the first synchronizer flop takes the pin
E2      the port reset ends, ``cmd_tready`` and           the port reset ends
        ``fill_tready`` stay low
E3      the logic reset ends                              the logic reset ends, a word here is dropped
E4      clearing starts, each request channel whose       the node takes its first word, which must be
        request is low is armed                           a packet's header
E516    the memories are cleared, ``cmd_tready`` and
        ``fill_tready`` rise
E517    the first command and fill beats are taken
======  ================================================  ==============================================

A beat that is valid from E1 is therefore taken at E517, and a ring packet must not start before E4, because words
before it are dropped and a data word at E4 would be read as a header.

A register request opens its channel at a ring edge R. The core's two request flops show it at the second core edge
after R, called Cs here. The core grants the request at Cs + 1 and raises its acknowledge at Cs + 2, at most four
core cycles (2.7 ns) after R. The node takes the acknowledge through its own two flops and reads the answer's status
two ring edges after R, so the acknowledge must be high before R + 1, 10 ns after R. Every request that the core
serves is acknowledged with more than 7 ns to spare, and a grant one or two core cycles later changes no answer.

At the end of a core reset the only step that depends on core cycles is the arming of each channel at E4:

===============  ===========================================================================================
Cs               answer
===============  ===========================================================================================
E3 or earlier    the request is already high when its channel is armed, so the core ignores it until it
                 falls. The node answers "core not available" and withdraws it.
E4 or later      the core serves the request, and the answer has status 0 and the register's value
===============  ===========================================================================================

The boundary moves by one edge either way when a synchronizer flop resolves late. A request that the core serves as
a core reset asserts can get either status, because its acknowledge may last a single core cycle before the reset
clears it, and whether the node's flop samples that cycle depends on the phase of the two clocks.

Modes and test
--------------

=========  ==========================================================================================
mode       description
=========  ==========================================================================================
func       both clocks at their functional periods, ``scan_en`` and ``scan_mode`` low
shift      ``scan_en`` and ``scan_mode`` high, both clocks at 200 MHz, every clock gate forced open through its test
           enable, reset synchronizers bypassed
capture    ``scan_mode`` high and ``scan_en`` low, both clocks at 200 MHz, clock gates on their functional enables,
           reset synchronizers bypassed, one clock pulsed in each capture cycle
=========  ==========================================================================================

Scan is full scan in 16 chains: 15 in ``core_clk`` and one in ``ring_clk``. The reset synchronizer flops are not
scanned. Chains are stitched by placement after the first global placement and never end on a synchronizer's first
stage.

Scan capture
~~~~~~~~~~~~

In a capture cycle the scan flops take their functional inputs. ``constraints/capture.sdc`` times this mode with the
clocks, drivers, loads, derates and port budgets of shift (input and output delays of 0 to 2.0 ns at 200 MHz). Most
capture paths are functional paths, which functional mode already times at 1.485 GHz. These are timed in capture
only:

========================  ==================================================================================
path                      how it is timed in capture
========================  ==================================================================================
reset bypass              ``core_rst_n`` and ``ring_rst_n`` drive the port and logic resets of their domain
                          directly, so they reach every register that has a reset and every clock gate enable
                          of that domain. Each pin is an input of its domain with the capture budget, for setup
                          and hold. In functional mode a pin reaches only its first synchronizer flop, and its
                          hold is not checked.
clock gates               ``scan_en`` is low, so each gate passes the clock under its functional enable, which is
                          checked against the gate's clock at 200 MHz. The paths are those of functional mode,
                          apart from the enables that the reset pins force through the bypass.
ring and core             The two domains are captured apart. Paths between them keep the bound of the other
                          modes (673.4 ps of skew, no hold check).
========================  ==================================================================================

You must pulse only one of ``core_clk`` and ``ring_clk`` in each capture cycle. Data that crosses between the
domains was then set by the last shift edge and is stable at the capture edge. Captured together, the domains
would need hold repair on every path from the ring into the core, because the ring's clock tree is much shorter
than the core's (mean arrivals of 66.5 and 163.0 ps at FF on release 1.1). Timed together at FF, on that layout
and with the parasitics of the sign-off run below, 36 of these endpoints missed hold, by up to 79.5 ps
(``u_ring.req_data[66]`` to ``u_regs.access_data[2]``). Every stuck-at fault stays testable apart, since the
registers of the other domain hold their scanned-in values at the capture edge.

Capture meets setup and hold at SS and FF in the whole sign-off run r17 on the layout of release 1.2:

======  ======  ===========  ===================================================================================
check   corner  slack        worst path
======  ======  ===========  ===================================================================================
setup   SS      +352.2 ps    ``u_ring.req_address[17]`` to ``u_regs.access_address[1]``, the bound between the
                             domains
setup   FF      +525.4 ps    the same path as at SS
hold    SS      +23.3 ps     inside lane 1's blend stage (``part_d_13[0]`` to ``pair_high_14[6]``)
hold    FF      +5.8 ps      ``core_rst_n`` to the first flop of its synchronizer, as in shift
======  ======  ===========  ===================================================================================

On the release 1.1 layout, with sign-off's parasitics, the reset pins also held through the bypass to the logic at
FF, with +79.9 ps to ``u_solver.sweep[0]`` and +20.3 ps to ``u_ring.ring_out_valid``, and the worst setup path inside
a domain ran from ``core_rst_n`` through the bypass with +2,334.2 ps at SS.

``scan_en`` is held constant in both scan modes, so no mode times its own change. Change it at least one full
clock period before the capture edge and after it. Change a reset pin within the capture budget, as any other
input.

Clock gating
------------

Pipeline registers are written only under their valid or enable, so synthesis infers clock gates on them, as
Low-power RTL design optimization, section 1.b, describes for RTL clock gating. An idle lane, the solver and the
statistics unit are also gated as whole units through the clock gate wrapper (block-level gating, section 1.a of the
same document). Every gate's test enable is ``scan_en``.

``make clock-gate-report`` shows how the gating serves on the workload. It traces each register's clock in the
synthesized netlist to its nearest gate and root port, and takes the activity of a power run of the sign-off command
(``build/signoff/power`` unless ``POWER_RUN`` names another). A gate's enabled duty is the toggle rate of its gated
clock over that of its root clock. The report gives the registers behind a gate, a histogram of duty, the gates
enabled in more than 90% of cycles, the registers on a free clock by hierarchy, and the dynamic power of each group.
It writes every gate's duty to ``build/svh_top/reports/clock_gates.csv``. It is a report and judges nothing.

Memory clocks
~~~~~~~~~~~~~

Each macro clock pin runs only in the cycles that access the macro. Inside the tile bank wrapper, one clock gate
passes the read clock (``rclk``) under the bank's read enable and another the write clock (``wclk``) under the
slot's fill write. Inside the statistics memory wrapper, a clock gate passes the clock under the chip enable. The
enables also stay on the macro's own pins (``ren_in``, ``wen_in`` and ``ce_in``), so a gated cycle looks to the
macro like a cycle with its enable low. No word is written, and the read data hold the last word read.

That held word is never used, because each register that takes read data loads exactly one cycle after an enabled
read and only from the macro that was read:

=========================  ====================  ============================================================
register                   loads under           its data come from
=========================  ====================  ============================================================
taps of a camera slot      ``sample_valid``      the banks read at the edge before. ``sample_valid``,
                                                 ``tap_select`` and the read enables all come from the same
                                                 read request, and the one-hot tap selects name only banks
                                                 whose read enable was set for that window.
``raw_word`` of the        ``read_valid``        the memory named by ``read_ram``, read at the edge before
statistics unit                                  with its chip enable set and its write enable low
=========================  ====================  ============================================================

The reset does not open the memory gates, since no register sits behind them. The logic reset clears the enables,
and the gates close from the edge after. A read or write at the edge where the logic reset arrives still completes.
In scan shift, ``scan_en`` opens every memory gate, so the macros see every shift edge as they did before the
gating.

Floorplan
---------

The block is a rectangle of 227.286 x 142.560 um (die area 32,401.9 um2, 1.59:1). Its core of 225.126 x 140.400 um is
520 rows of 4,169 sites, 1.08 um inside the die edge. The outline comes from the first full-size synthesis: 13,557.5 um2
of standard cells with every flop counted as its scan flop, plus 7,303.3 um2 of macros, at the starting utilization of
66%. It is fixed from RTL freeze on (see below).

=================  ===============================================================================================
item               placement
=================  ===============================================================================================
tile banks         one row under the north edge, 4.32 um below the core's top, in eight columns of 28.14 um.
                   Lane 0 takes the west half and lane 1 the east half, two columns per slot. A column is one bank
                   row of a slot (bank bit 1) as a mirrored pair whose pins face an 11.4 um channel between them,
                   and neighbouring columns stand back to back.
statistics SRAMs   upright at the south edge, one on each side of the lane boundary, 20 um apart. The statistics
                   unit and the solver sit between and above them.
pins               ``cmd_`` and ``fill_`` on the north edge above the bank row, ``out_`` on the east edge,
                   ``ring_`` on the west edge with ``ring_clk`` and ``ring_rst_n``, and ``core_clk``,
                   ``core_rst_n`` and scan on the south edge. Pins are on M4 and M5, frozen at release 1.1
                   (see `Pins`_).
power grid         M1 and M2 rails; on M9, three strap pairs per bank column (over each bank and over the
                   channel); on M8, straps over the macros that collect their M4 supply pins. The M9 straps are
                   the block's supply pins. Signals route on M2 to M7.
=================  ===============================================================================================

Each lane's pipeline sits below its own half of the bank row, and its sample multiplexers sit in the channels next to
the bank pins. The statistics memories stand on the lane boundary so that both lanes reach them over equal distances
and the two halves carry equal logic.

Pins
~~~~

The pins are frozen from release 1.2 on. Each pin keeps the edge, layer, centre and size that it has in the final
layout of release 1.1 (commit 02628af), so a chip that has placed its connections to the block never places them
again. The flow places every pin from the committed pin table ``flow/pin_table.csv`` and fails when a port has no
row or a row names no port. ``scripts/pin_table.py`` generated the table once from that release's final DEF, which
``make release-layout RELEASE=1.1`` builds from a clean worktree of commit 02628af, and ``make pin-table`` writes it
again from the same layout. Within each edge the pins keep the order that the pin placer gave them in 1.1, which
follows the netlist, so the bits of a bus are grouped but not sorted.

=======  =====  =====  ====================================================================
edge     layer  pins   ports
=======  =====  =====  ====================================================================
north    M5     390    ``cmd_`` and ``fill_``, between the outer banks of the bank row
east     M4     74     ``out_``
south    M5     36     ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``
                       and ``scan_out``
west     M4     68     ``ring_``, ``ring_clk`` and ``ring_rst_n``
=======  =====  =====  ====================================================================

A later release never moves a pin unless the chip asks for it. Such a move is made in the pin table alone, by
regenerating it from a layout that the chip has agreed to or by editing the rows that the chip names, and the
release note lists each moved pin with its old and new place. Sign-off's ``frozen`` check compares the ports, pin
shapes, pin order and outline of every final layout with those of release 1.1, whose layout ``make signoff`` and
CI build beside the design, so a pin that moves without such a change fails sign-off.

Clock tree
~~~~~~~~~~

``core_clk`` and ``ring_clk`` each have a buffered tree from their pin (south and west edge), built on M5 and above
with a skew bound of 30 ps. Every macro clock pin is driven by its own clock gate (see `Memory clocks`_), which is
placed beside the pin. A macro clock pin loads its gate with 25 fF, so the flow swaps the RTL's ICGx1 for ICGx4
before the tree is built, and the tree builder sizes the gates further with its own cells (ICGx8DC in the layout of
run r13). The gates stay on the clock while the tree is built, and the tree builder balances the macro pins behind
them against the registers, counting the delay of the gate, so that each macro is clocked near the mean arrival of
the registers that it talks to. In r13 each macro clock pin arrives between 0.3 ps before and 13.6 ps after the
mean of the registers that drive its macro, at SS after routing (``make memory-clock``). ``scan_en`` and the resets
get buffer trees of their own in timing repair. Setup and hold are repaired at the slow and fast corners together, after
the constraints are read again with the clock marked as built.

Port delays count from the mean clock arrival of the registers, so the registers behind one interface must see
nearly one clock. Routing spreads the leaves further than the tree's wire estimate shows, so the ECO stage measures
each interface's registers on the extracted wires and, where they spread over more than 20 ps at the slow corner,
swaps the threshold-voltage flavour of the leaf driver (clock buffer or clock gate) of the earliest registers to a
slower one or that of the latest to a faster one. A swap keeps the cell's outline and pins, so no wire changes, and
each step moves a leaf by a few ps. A swap is kept only where the widest spread narrows and the leaf's slew stays
within 55 ps. ``make check-port-clock`` then reads the spread on the final layout against the 30 ps bound.

Leakage recovery
~~~~~~~~~~~~~~~~

Synthesis and timing repair take SLVT cells wherever a path is short of time, and many of them keep slack once the
layout is routed. A stage after the ECO stage (``flow/leakage.tcl``) reads the repaired layout with its extracted
wires and moves such cells to LVT, and on to RVT, by their setup slack at SS. A flavour keeps the cell's outline and
pins, so no wire changes and nothing is routed again. Cells that drive a clock are left alone, so the tree and the
tuned port leaves keep their skew. Registers may change, since a flavour moves their clock pin's load by about 3%.

The cells are raised one flavour at a time, in batches from the most slack down, while their slack exceeds a margin of
15 ps (the routing stage's, not the ECO stage's 3 ps) by a guard for each flavour (``leakage_guards`` in
``flow/settings.tcl``). After each batch, every path whose setup slack at SS has fallen to the margin or below gets
its raised cells back one flavour, those of the batch first, until no such path is left. A raised register that ends a
hold path at FF goes back too, where that path's slack is under the hold margin and under the worst hold slack before
the stage. The stage stops with an error if setup at SS ends under the margin (or under the worst setup slack before
the stage, where that is less), hold at FF under that floor, or a slew, capacitance or fanout limit is broken. Before
it judges the limits, it swaps back the driver of every net whose slew limit its swaps broke, one flavour a round,
because a slower flavour gives a slower edge and can break the slew limit of its net while its path keeps slack
(three drivers on the speed grade in run r33, none on ``svh_top``). It prints the leakage at TT and SS before and
after, and writes the final database, DEF and netlist.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix on a taped-out block be made in the metal layers alone. Placement adds them after the
last global placement and before legalization (``flow/spares.tcl``), so rows, the clock tree, the power grid and the
routes take them in like any other cell. They are LVT (``_ASAP7_75t_L``), which is unrestricted, because a fix most
often lands on a path of the core clock. The block holds 48 groups of the same 18 cells:

=========  =====================  =====  ====================================================================
kind       cell                   count  use in a fix
=========  =====================  =====  ====================================================================
nand2      NAND2x1                2      two-input gates, and with an inverter AND and OR of either polarity
nor2       NOR2x1                 2
and2       AND2x2                 1
or2        OR2x2                  1
inv        INVx2                  2      inversion, and the select of the multiplexer
buf        BUFx4                  1      a repeater on a rerouted net or a hold delay
xor2       XOR2x1                 1      a parity bit or a comparison
xnor2      XNOR2x1                1
mux2       AO22x1                 1      a 2:1 multiplexer with one inverter, since the kit has no mux cell
aoi21      AOI21x1                1      a set, clear or enable term
oai21      OAI21x1                1
aoi22      AOI22x1                1      a two-way select or a wider term
oai22      OAI22x1                1
dff        DFFHQNx2               1      a pipeline or state bit (output QN)
icg        ICGx1                  1      a clock gate for a new enable
=========  =====================  =====  ====================================================================

The 864 spare cells, tie cells aside, are 0.95% of the 91,020 placed cells of run r17. With two TIELOx1 cells a
group, the 960 cells take 115.5 um2, 0.37% of the core and 0.78% of the standard-cell area. Their inputs never toggle
and their clock pins are tied, so they add only leakage: 1.1 uW at TT and 9.7 uW at SS, about 1.2% of the
standard-cell leakage, and nothing to the clock power. Sign-off's power check gives 75.90 mW on the workload in r17,
against 75.94 mW for release 1.1 in r13. Every input is tied low, and a tie cell drives at most 24 inputs of its own group.
Outputs are left open. Instances are named ``spare_g<group>_<kind>_<copy>``, tie cells ``spare_g<group>_tielo_<n>``
and their nets ``spare_g<group>_low_<n>``.

The groups are spread by the script from the placed logic. It bins the standard cells by 4 um, puts the groups at the
cell-weighted means of the bins (k-means), and then raises the weight of any bin that is still more than 18 um from
a group until none is, or keeps the best spread found. The two lanes, which hold most of the logic, are nearest to
37 of the 48 groups, and each group serves 400 to 2,900 cells. Units are found by instance name (``g_lane[0].u_lane``,
``u_solver``, ``u_stats`` and so on, from their registers). Every cell of a unit must have a group within 22 um
(``spare_reach``), or placement stops with an error. The placement log gives the figure of each unit.

Every spare, tie cell and tie net is ``dont_touch``, so timing repair, the leakage stage and the ECO stage neither
size, split nor remove them. Without it, repair at the clock tree stage gave each input of the flops and clock gates
a tie cell of its own and sized them down to RVT. The tree builder stops on a ``dont_touch`` register only where it
has to clock it, and these have their clock pins tied.

The spare flop and clock gate have their clock pins tied low rather than on the tree. A clocked spare would add a
sink to every group, load the tree and burn clock power in each of the 48 groups on every cycle, for a cell that may
never be used. A fix that takes a spare flop connects its ``CLK`` to the nearest leaf net of its clock, in metal,
and the skew that this adds is judged by sign-off timing on the patched layout. The spare flop is a plain flop and
joins no scan chain, because a chained flop with a tied clock would break its chain in shift. A flop used in a fix is
therefore not scanned. The ASAP7 scan flops have no asynchronous reset, so a fix that needs a reset flop builds it
from the spare flop and an AND or AOI gate on ``D``.

Release 1.5 leaves every spare free: its final layout holds the 960 spare and tie cells of the 48 groups, and no spare
is connected (``make check-views``). A fix that adds no flop keeps the 16 scan chains. Its gates, where they lie
between scan flops, are tested by a capture cycle like the logic around them, and the spares left unused stay
untestable, with inputs tied and outputs open.

Release 1.2.1 was a fix of this kind on release 1.2, and its layout shows how a fix takes the spares. Its ``REVISION``
used seven spares of group 27, the group nearest the register file's read multiplexer. The decode of word address 0x0A
was the product of four nets that the decoder of release 1.2 already drove (``a[7:4] == 0``, ``a3 & !a2``, ``a1`` and
``!a0``), built from two NAND2, a NOR2 and an inverter. The select joined bits 0, 9 and 12 of the read value that the
three channels load, in front of the gate that drives each bit, at that gate's input with the most setup slack: an
AND2 and the AO22, with its second pair left tied low, before the AND gates that drive bits 0 and 9 through their
inverters, and an OR2 before the OR4 of bit 12. Those gates lie between the address registers and the ``ack_data``
registers, both scan flops, so the tester loads an address, a read and a channel through the chains, the channel's
``ack_data`` registers capture the read value, and the unload shows a stuck-at fault as a wrong bit 0, 9 or 12 for an
address of 0x0A or one next to it. No fault simulation of that patch has been run. The integration notes describe the
procedure for a fix on release 1.5 (Metal-only fixes).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the first commit whose full flow reached detailed routing with this outline (the README names
it). From then on the outline above is fixed, and an RTL change needs a reason from a timing or sign-off report, a
review finding or a failing test.

Changes after the freeze:

=======  ====================================================  ==============================================
commit   change                                                reason
=======  ====================================================  ==============================================
9ff18ce  The ring node's channel index of 3 reads as a busy,   The equivalence job had to take an x of the
         unacknowledged channel with a zero word, and a queue  RTL as free, because these three unreachable
         pointer past the store reads a zero word.             indexes read past their arrays.
cd207b0  The queue read index is clamped to the store in       After routing, the path from ``out_tready`` to
         place of the zero word.                               ``head_word`` had grown to 13 cells and missed
                                                               setup by 0.6 ps (run r09).
e47ff7f  Each memory clock is gated with its access: a tile    Release 1.0 drew 199.6 mW on the workload,
         bank's read clock by its read enable and its write    175.1 mW of it in the 18 macros. Their views
         clock by the fill write, a statistics memory's clock  charge 1.345 pJ on each edge of every clock
         by its chip enable (see `Memory clocks`_).            pin (about 4.0 mW a pin at 1.485 GHz), whether
                                                               the macro is accessed or not.
1.2.1    The read-only register ``REVISION`` at 0x028, an      The chip's software must tell metal revisions
         address that read zero before. A write to it is       of one base layer apart, and ``ID`` is the
         still ignored. Made as an ECO: ``eco/1.2.1/``.        same in all of them.
1.3      On the derivative only, as patches in                 A new set of masks: the base-layer field of
         ``levels/svh_one_lane/``: ``REVISION`` reads          ``REVISION`` names it, software tells the
         0x0000_1300, ``CONTROL``'s lane mask holds the bits   macros apart by ``CONTROL``, and at one lane
         of the lanes that exist, and lane 1's half of the     the 36 registers of lane 1's half held zero
         output beat is tied to zero at one lane.              in every cycle.
1.4      On the speed grade only, as a patch in                A new set of masks, which the base-layer field
         ``levels/svh_top_1600/``: ``REVISION`` reads          of ``REVISION`` names. No change was made for
         0x0000_1400. The wrapper ``svh_top_1600`` is a new    timing, because the flow's repair closed every
         file on the main line.                                path class at 625.0 ps (run r33).
e0acc0c  A beat 4 that waits without ``cmd_tlast`` raises      Such a beat waited for the packet, frame, issue
         ``cmd_tready`` for the next cycle, so it is taken     and clearing conditions of a header that is
         one cycle after it appears (``svh_cmd_in.sv``,        dropped. Where the header named a packet that
         ``unframed_beat_waiting``).                           was never sent, the command port stopped for
                                                               good.
1.5      On the main line, release 1.2.1's ``REVISION`` in     The mend changes the base layers of all three
         ``rtl/svh_regs.sv`` with the model, case generator,   macros, so each is a new set of masks with a
         ring case and model test, reading 0x0000_1500.        base-layer release of its own.
1.6      On the derivative, its patches of release 1.3 on      As for 1.5.
         the main line: ``REVISION`` reads 0x0000_1600.
1.7      On the speed grade, its patches of release 1.4 on     As for 1.5.
         the main line: ``REVISION`` reads 0x0000_1700.
=======  ====================================================  ==============================================

The main line holds the RTL of release 1.5: that of release 1.2 with ``REVISION`` (0x0000_1500) and the mend of the
command input. A change that needs new base layers is a new release of the main line, as 1.5 is, and a change made in
the metal layers alone is an ECO: a set of patches on the main line's files in a folder of its own under ``eco/``,
built on the main line's final layout (integration notes, section Metal-only fixes). None is open on release 1.5.
Release 1.2.1 was made in this way on release 1.2, and ``eco/1.2.1/`` stays as the record of that build. Its patches
apply to the tree of commit 1362230, the last whose main line is release 1.2, and no longer to the main line.

The first two changes are not visible at the ports, since the indexes cannot reach past their arrays in operation.
The equivalence job now takes an x of the RTL as a free value that the netlist must match for every value, and
passes. The gating is not visible at the ports either, because a gated cycle is one in which the macro's enable is
low and no register takes its read data. The mend changes ``cmd_tready`` only while a beat 4 without ``cmd_tlast``
waits, and such a command is discarded as before (see `Commands`_). ``REVISION`` is seen only in a read of 0x028.
Every other register and port keeps its behaviour, cycle for cycle.

One-lane derivative
-------------------

``svh_one_lane`` is the block at ``LANES = 1``, hardened as a second macro for a chip that shows two of the four
views. It has one lane with its two camera slots and eight tile banks, the command, fill and output units, the
statistics unit with both statistics memories, the gain solver and the ring node. Its top is a wrapper in
``rtl/svh_one_lane.sv`` with exactly the ports of ``svh_top``, so a chip connects either macro the same way. It
has the main line's RTL with its own patches and is release 1.6. What it does at its ports and registers is in the
interface description (One-lane derivative).

The derivative's changes to files that both macros share are patches in ``levels/svh_one_lane/``, which
``make LEVEL=svh_one_lane`` applies to a copy of the tree under ``build/svh_one_lane/src``, so the main line's
files stay those of release 1.5. A patch that no longer applies stops the copy with its name
(``make LEVEL=svh_one_lane check-level-rejects``).

Outline
~~~~~~~

The outline was derived from the derivative's first synthesis in the same way as the block's and fixed there
(run r26):

===================================  ===================================================================
item                                 value
===================================  ===================================================================
standard cells, flops as scan flops  8,236.5 um2 (47,852 cells, 10,942 registers)
macros                               5,056.2 um2 (8 x 8.36 x 33.6 um and 2 x 16.72 x 84.0 um)
core at 66%                          20,140 um2, 416 rows of 0.27 um by 3,321 sites of 0.054 um
core                                 179.334 x 112.320 um (1.597:1)
die                                  181.494 x 114.480 um (20,777.4 um2), a margin of 1.08 um
===================================  ===================================================================

The rows are the even number nearest the height of a 1.6:1 core of that area, and the sites fill the area on those
rows. A later patch ties lane 1's half of the output beat, and the floorplan's utilization of the final RTL is
65.5%.

Floorplan
~~~~~~~~~

At 112 um the core is too low for the block's plan: the bank row takes 38 um under the north edge and an upright
statistics memory 84 um, and macros stay R0 or MY, so the memories can't lie down. The core is split at
x = 66.771 um from its west edge instead.

=================  ===============================================================================================
item               placement
=================  ===============================================================================================
tile banks         one row under the north edge in the east part, 4.32 um below the core's top, in four columns
                   of 28.14 um (the block's pitch) from x = 66.771 um to the east edge, two per slot. Each column
                   holds one bank row as a mirrored pair facing its 11.42 um channel.
lane               south of the banks, down to the output registers by the ``out_`` pins on the east edge.
statistics SRAMs   upright at the south edge in the west part, 22 um apart, centred at x = 28.72 um, the west one
                   1 um from the core's edge. The statistics unit and the solver sit between and above them.
ring node          above the statistics memories, by the ``ring_`` pins on the west edge.
pins               ``cmd_`` and ``fill_`` on the north edge above the bank row, ``out_`` on the east edge,
                   ``ring_`` on the west edge, clocks, resets and scan on the south edge.
power grid         as the block's: M1 and M2 rails; on M9, three strap pairs per bank column, repeated at the
                   column pitch across the whole core; M5 and M8 straps over the macros. Signals route on M2 to M7.
=================  ===============================================================================================

The statistics unit takes one update per block and the solver sends gains once a frame, so putting them in the west
part costs no per-pixel wiring. At the first placement the west part's cells filled 55.8% of its free area and the
east part's 61.4%; with the memories at their final place 57.4% and 60.6% (run r27). Global routing left 17 to 25
gcell edges over the adjusted capacity, all with free tracks, in the bank channels below the bank pins, and the
detailed router cleared them, so the channels have no placement blockage.

Each M9 strap pair lies either at least 0.85 um inside a statistics memory or at least 3.07 um clear of it. A pair
that stood 0.7 um east of a memory in the first floorplan drew the memory's M8 straps out to it, and their vias
clashed with the rails' via stacks under the pair (160 V8 violations, run r28).

The flow scripts serve both levels. The lane count, the bank row's offset, the statistics memories' centre and gap,
the block's instance in the wrapper, the pin table and the spare groups come from the level's settings
(``flow/svh_one_lane.tcl``, read over ``flow/settings.tcl``), and the scripts find banks and memories by name.

Pins, spares, scan and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first complete layout placed the pins by edge, and its pins are frozen in ``flow/svh_one_lane_pins.csv`` from
release 1.3 on, in the same way as the block's: 390 on the north edge (M5), 74 on the east (M4), 36 on the south (M5)
and 68 on the west (M4). The derivative holds 31 spare groups of the block's 18 cells, the block's 48 groups on 31,608
um2 of core scaled to 20,143 um2, and every standard cell lies within 22 um of a group. In release 1.6 the groups hold
620 spare and tie cells, and no spare is connected (``make LEVEL=svh_one_lane check-views``). It has the block's 16
scan chains (15 in ``core_clk``, one in ``ring_clk``), capture mode and clock structure, with the memory clock pins on
the register tree. Its shift-mode hold repair aims at 12 ps rather than 5, so that the reset pin meets its hold budget
in the timing models at FF (run r28).

Speed grade
-----------

``svh_top_1600`` is the two-lane block hardened a second time, at a core clock of 1.6 GHz (625.0 ps), for a chip
that clocks the block from a 1.6 GHz clock it already has rather than from a clock at 2.5 times the pixel clock. Its
top is a wrapper in ``rtl/svh_top_1600.sv`` with exactly the ports of ``svh_top``, which holds the block as
``u_block`` at ``LANES = 2``. The cell name is the only difference that a chip sees, so a chip library can hold both
grades. It has the main line's RTL with its own patches and is release 1.7: ``REVISION`` reads 0x0000_1700, and
``CONTROL`` reads 0x6 after reset as on ``svh_top``.

The speed grade takes the place of ``svh_top`` in the chip. It keeps the ports, the pins of ``flow/pin_table.csv``
(frozen at release 1.1), the pin order, the outline of 227.286 x 142.560 um with its core of 225.126 x 140.400 um,
and the 18 macros. Every other target of the block holds unchanged: setup at SS (0.63 V, 100 C), hold at FF and SS,
the uncertainties and derates, the port budgets, the ring at 100 MHz, shift and capture at 200 MHz, the SLVT share,
the IR drop, the starting utilization, the first-pixel latency of exactly 22 cycles, the duplication list, and the
16 scan chains.

The cycles of the block are those of ``svh_top``. The ``workload`` run sustains 2.3323 Gpixel/s at 673.4 ps (run
r17), and the same cycles give 2.513 Gpixel/s at 625.0 ps. The speed grade's goal is at least 2.5 Gpixel/s, which
fails on a loss of more than 0.5% of those cycles, and the run measured 2.5129 Gpixel/s with the first pixel 22
cycles after every command (run fn1600). The goal guards the cycles and serves no view above 60 frames. A lane
carries two views, and a 4K120 view with a 4K60 view on one lane would need 1.49 Gpixel/s, while one lane sustains
1.26 Gpixel/s at 1.6 GHz. The frame and parity rules of `Frames`_ are therefore unchanged.

The speed grade's changes to files that ``svh_top``'s build reads are patches in ``levels/svh_top_1600/`` (RTL,
model, ring case, model test and the bench's instance under test). ``make LEVEL=svh_top_1600`` applies them to a
copy of the tree under ``build/svh_top_1600/src``, so the main line's files stay those of release 1.5.

Period and the bounds derived from it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode's constraints set ``core_clk``'s functional period once, on the line ``set core_period``, and derive
from it every bound that follows the period. The level's setting ``CORE_PERIOD := 625.0``
(``levels/svh_top_1600/level.mk``) is written onto that line of the copy's ``func.sdc``, ``shift.sdc`` and
``capture.sdc`` by ``scripts/level_period.py``, which fails where a file has no such line or more than one.
Synthesis, the layout flow, the views and sign-off all read the copy's constraints, and ``svh_top``'s constraints
keep 673.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - bound
     - ``svh_top``
     - ``svh_top_1600``
   * - ``core_clk`` period in ``func``
     - 673.4 ps (1.485 GHz)
     - 625.0 ps (1.6 GHz)
   * - scan port budget in ``func`` (half a period)
     - 336.7 ps
     - 312.5 ps
   * - maximum delay of ``core_rst_n`` in ``func`` (one period)
     - 673.4 ps
     - 625.0 ps
   * - skew bound of the crossings between ``core_clk`` and ``ring_clk`` in ``func``, ``shift`` and ``capture``
       (one period)
     - 673.4 ps
     - 625.0 ps
   * - ``cmd_`` and ``fill_`` budget, unchanged
     - 340 ps
     - 340 ps
   * - time left inside the block for ``cmd_`` and ``fill_`` (period less budget and 20 ps of uncertainty)
     - 313.4 ps
     - 265.0 ps
   * - ``out_`` budget, unchanged
     - 270 ps
     - 270 ps
   * - time left inside the block for ``out_``
     - 383.4 ps
     - 335.0 ps
   * - ``ring_`` budget, unchanged
     - 4 ns
     - 4 ns

The port budgets stay in picoseconds, because the delays of the neighbours outside the block do not scale with the
core clock. The block's own share of a port path therefore loses the whole 48.4 ps. ``out_tready`` reaches the head
word of each lane through the output FIFO's load enable, and at release 1.2.1 that path used 673.4 - 270 - 20 - 15.1
= 368.3 ps, 33.3 ps more than the 335 ps that the speed grade leaves it.

Timing closure
~~~~~~~~~~~~~~

The speed grade has no RTL change for timing. Its only RTL patch sets the value of ``REVISION``. The levers were
to be tried in order: cell flavours and sizes first, then register duplication and macro placement from the worst
placed paths, and rebalancing between pipeline stages within the 22 cycles last. The flow's own repair closed every
path class with the first lever, so the pipeline of ``svh_top`` stands as it is. The figures below were measured
on release 1.4, before the mend of the command input.

Synthesis at 625.0 ps gave 79,621 cells and 19,504.0 um2, against 78,141 cells and 19,418.1 um2 for ``svh_top`` at
673.4 ps from the same flow (+0.44%, run r32). At placement, with ideal clocks and before any repair, the worst
path of each class was:

========================================  ===========  =================================================
class                                     worst slack  path
========================================  ===========  =================================================
ports                                     -77.8 ps     ``out_tready`` to ``head_word[23]`` of lane 0
other                                     -3.9 ps      ``sums[92]`` to ``sums[107]`` in lane 0
multipliers                               -2.0 ps      ``sample_9`` into the gain unit's product
coordinate stepping and bank address      +5.7 ps      slot taps to the bilinear stage
statistics and solver                     +8.7 ps      the solver's multiplier to its accumulator
SRAM read to taps                         none         no path under 30 ps
========================================  ===========  =================================================

The figures of the closing pass (run r33) follow the stages of the flow:

========================================  ===============  ==========  =========  ==========
stage                                     setup at SS      hold at FF  cells      SLVT share
========================================  ===============  ==========  =========  ==========
clock trees built, before repair          -116.5 ps        -36.5 ps
repaired after the clock trees            +1.3 ps          +5.2 ps     90,996     13.5%
global route, repaired                    +4.4 ps          +6.3 ps     92,534     13.4%
routed and repaired                       +11.4 ps         +6.1 ps
leakage recovery (final layout)           +11.4 ps         +6.1 ps     92,535     6.3%
sign-off ``slack`` (run t1600_slack)      +15.3 ps         +6.5 ps
========================================  ===============  ==========  =========  ==========

The repair put a large SLVT buffer on the ``out_tready`` port, drove the fan-out of 32 through an inverter and a
buffer, and moved the load term ahead of the head word's multiplexers. The path now takes 235 ps from the port to
the register's D pin, against 368 ps before, and sign-off gives it +15.6 ps. Leakage recovery then took the SLVT
share from 13.5% down to 6.3%, with three drivers swapped back for their slew (see `Leakage recovery`_).

Three registers were duplicated at placement. A pass with duplication turned off ended at +15.1 ps rather than
+11.4 ps, which is within the spread that any change of placement brings, so duplication shows no measurable gain
at 625.0 ps, as at 673.4 ps. The list is kept, since duplication is among the block's targets
(``doc/duplication.rst``).

Floorplan
~~~~~~~~~

The speed grade has no change of floorplan. Its outline, pins and pin order must stay those of ``svh_top`` for the
chip to take either grade in one place, and sign-off's ``frozen`` check holds them to release 1.5's final layout as
the main line builds it, written under the speed grade's cell name (``make LEVEL=svh_top_1600 frozen-start``). The
macros and the bank channels' blockages could have moved where a worst placed path showed their placement as the
cause, but none did (run r33), so they stand as ``svh_top`` places them.

The cells still fit the outline. The floorplan check of release 1.4 counts 13,610 um2 of cells with every flop as its
scan flop and 7,303 um2 of macros in the core of 31,608 um2, 66.2% against its bound of 67% (``svh_top`` 65.9%), and
16 chains that hold 17,289 scan flops. Global routing left 101 tracks over the adjusted capacity on 99 gcell edges,
none short of a track, against 82 on 82 for ``svh_top``, and detailed routing ended with no violation. The flow
scripts serve the speed grade with three settings of its own (``flow/svh_top_1600.tcl``: design name, lane count and
the wrapper's instance), and the whole flow takes 6.3 minutes at eight threads.
