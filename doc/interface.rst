Kurtatsch-SVH interface
=======================

This is what ``svh_top`` shows at its ports and registers. The behaviour behind it is in the specification
(``doc/specification.rst``). Every stream port follows the AXI4-Stream handshake: a beat is transferred at a rising
``core_clk`` edge where valid and ready are both high, and valid, once high, stays high with stable data until the
beat is taken.

Ports
-----

=====================  =====  =====  ===========  ==========================================================
port                   dir    bits   clock        description
=====================  =====  =====  ===========  ==========================================================
``core_clk``           in     1      (clock)      core clock, 673.4 ps
``core_rst_n``         in     1      async        core reset, active low, at least three core cycles
``cmd_tdata``          in     128    core_clk     command beat
``cmd_tvalid``         in     1      core_clk     command beat valid
``cmd_tlast``          in     1      core_clk     last beat of a command (beat 4)
``cmd_tready``         out    1      core_clk     command beat accepted (registered)
``fill_tdata``         in     256    core_clk     fill beat
``fill_tvalid``        in     1      core_clk     fill beat valid
``fill_tlast``         in     1      core_clk     last beat of a fill packet
``fill_tready``        out    1      core_clk     fill beat accepted (registered)
``out_tdata``          out    64     core_clk     one 32-bit pixel word per lane
``out_tkeep``          out    8      core_clk     bytes 3:0 valid for lane 0, bytes 7:4 for lane 1
``out_tvalid``         out    1      core_clk     output beat valid (registered)
``out_tready``         in     1      core_clk     output beat taken
``ring_clk``           in     1      (clock)      ring clock, 10 ns, asynchronous to ``core_clk``
``ring_rst_n``         in     1      async        ring reset, active low, at least three ring cycles
``ring_in_valid``      in     1      ring_clk     ring word valid
``ring_in_data``       in     32     ring_clk     ring word
``ring_out_valid``     out    1      ring_clk     ring word valid (registered)
``ring_out_data``      out    32     ring_clk     ring word (registered)
``scan_en``            in     1      static       scan shift enable, also the clock gates' test enable
``scan_mode``          in     1      static       scan mode: bypasses the reset synchronizers
``scan_in``            in     16     both         scan chain inputs (chain 15 is in ``ring_clk``)
``scan_out``           out    16     both         scan chain outputs
=====================  =====  =====  ===========  ==========================================================

Command
-------

A command is five beats. Beat 0 is the header.

===========  =====  ==============================================================================
bits         width  field
===========  =====  ==============================================================================
1:0          2      view (bit 1 is the lane)
3:2          2      camera A (slot 0)
5:4          2      camera B (slot 1)
6            1      two-camera block
14:7         8      seam cell index (bits 14:13 seam s, bits 12:7 cell)
15           1      statistics enable
16           1      frame parity
22:17        6      fill packet that slot 0 needs (completed packet number)
28:23        6      fill packet that slot 1 needs (ignored for a one-camera block)
38:29        10     blend start weight w0, Q0.10
50:39        12     blend step along x, signed, units of 2^-10
62:51        12     blend step along y, signed, units of 2^-10
127:63       65     reserved, ignored
===========  =====  ==============================================================================

Beats 1 and 2 hold camera A's corners and beats 3 and 4 camera B's (ignored for a one-camera block, but always sent).
Each beat holds two corners, the first in bits 63:0 and the second in bits 127:64. Beat 1 holds P00 and P10, beat 2
P01 and P11, and beats 3 and 4 likewise for camera B. A corner holds x (13.6) in bits 18:0 and y (13.6) in bits 50:32 of
its 64-bit half. Other bits are ignored.

Fill beat
---------

===========  =====  ==============================================================================
bits         width  field
===========  =====  ==============================================================================
239:0        240    eight 30-bit pixels: pixel 4 r + c at bits 30 (4 r + c) + 29 : 30 (4 r + c), for patch row
                    r (0, 1) and column c (0 to 3)
240          1      lane
241          1      slot
247:242      6      packet number
251:248      4      patch row: window rows 2 x (patch row) and 2 x (patch row) + 1
254:252      3      patch column: window columns 4 x (patch column) to 4 x (patch column) + 3
255          1      tail flag (read on the first beat of a packet only)
===========  =====  ==============================================================================

A pixel is R in bits 29:20, G in 19:10 and B in 9:0. A beat to a lane that does not exist is accepted and dropped.

Output word
-----------

Lane 0's word is ``out_tdata[31:0]`` and lane 1's ``out_tdata[63:32]``.

======  =====  ==============================================
bits    width  field
======  =====  ==============================================
29:0    30     RGB result, R in 29:20, G in 19:10, B in 9:0
30      1      error: a tap of this pixel failed its parity
31      1      last pixel of the block
======  =====  ==============================================

A half whose keep bits are low is zero, except in the two cycles after a core reset clears ``out_tvalid`` and from
power-up until the first core reset.

Ring packet
-----------

Every ring packet is a header word followed by a data word in the next ``ring_clk`` cycle.

=======  =====  ===============================================================================
bits     width  header field
=======  =====  ===============================================================================
31:26    6      node
25       1      write (1) or read (0)
24       1      response: set by the node that answers
23:22    2      status: 0 done, 1 core not available, 2 and 3 unused
21:10    12     passed unchanged
9:2      8      register word address (register byte address bits 9:2)
1:0      2      passed unchanged
=======  =====  ===============================================================================

For a read the answer's data word is the register value, or zero when the status is 1. For a write it is the written
data. A packet for another node, or one with the response bit set, passes unchanged after the fixed delay of six
cycles. A read of an address that holds no register returns zero with status 0, and a write to it is ignored.

Registers
---------

Addresses are byte addresses. Bits outside the listed fields read zero and ignore writes. Counters are 16 bits,
saturate, and are cleared by a write of any value.

========  ==========  =====  ========  =======================================================================
address   name        bits   reset     description
========  ==========  =====  ========  =======================================================================
0x000     ID          32     4B535648  read-only identification
0x004     CONTROL     0      0         manual gains (1: lanes take the manual gain registers at a frame start)
                      2:1    3         lane enable mask
0x008     LAMBDA      15:0   0x1000    regularization lambda. A write whose bits 15:0 are zero writes 1.
0x00C     FILTER      7:0    63        filter fraction (step is (fraction + 1) / 256 of the difference)
                      23:8   0x0800    max_step, Q2.14
0x010     STATUS      0      0         solver busy (read-only)
                      2:1    0         memory 0 state: 0 free, 1 open, 2 closing, 3 solving
                      4:3    0         memory 1 state
                      5      0         statistics memories cleared after reset
                      15:8   0         solves completed, modulo 256
0x014     INJECT      0      0         parity: invert bit 0 of pixel 0 of the next fill beat written to a
                                       tile bank, after parity (a held tail beat takes it when it is written)
                      1      0         single: invert data bit 0 of the next statistics update written
                      2      0         double: invert data bits 0 and 1 of the next statistics update written
                                       Each bit clears itself when it has acted. With both set, the
                                       double error goes into the next update and the single error into
                                       the one after. A write replaces the bits still pending, so a write
                                       of zero cancels them.
0x018     PARITY      15:0   0         output pixels with the error flag set
0x01C     CORRECTED   15:0   0         single errors corrected in the statistics memories
0x020     UNCORRECT   15:0   0         double errors found in the statistics memories
0x024     FRAMING     15:0   0         discarded commands
0x028     REVISION    7:0    0x00      metal revision on the base layers (read-only)
                      15:8   0x15      base-layer release, 1.5
                      31:16  0
0x040     MANUAL      15:0   0x4000    manual gain of camera k, channel c at 0x040 + 4 (3 k + c), 12 registers
0x080     GAIN        15:0   0x4000    applied gain of camera k, channel c at 0x080 + 4 (3 k + c), read-only
========  ==========  =====  ========  =======================================================================

``REVISION`` reads 0x0000_1500 on ``svh_top`` (release 1.5) and 0x0000_1700 on the speed grade ``svh_top_1600``
(release 1.7), whose ports and registers are otherwise those of ``svh_top``. A write to it is ignored. The integration
notes list the values of earlier releases (section Choosing a speed grade). At release 1.2 and earlier, 0x028 holds
no register and reads zero.

Resets
------

Both reset pins are active low and may change at any time after power-up. At power-up, keep ``core_rst_n`` low until
``ring_clk`` has made three edges with ``ring_rst_n`` low. The ring node's request flops are cleared only by its
synchronized reset, and the core serves any request that rises once it has armed its channels, so a request raised
by the node's power-up values would otherwise be performed. Edges are counted from the rise of a pin, E1 being the
first rising edge of its clock after it.

==============  ===============================  ==================================================================
pin             shortest pulse                   after the pin rises
==============  ===============================  ==================================================================
``core_rst_n``  low at three ``core_clk`` edges  ``cmd_tready`` and ``fill_tready`` rise after E516, so a beat that
                                                 is valid from E1 is taken at E517. A register request opens its
                                                 channel at the ring edge after the one that takes its data word.
                                                 It is answered "core not available" when that edge comes before
                                                 E2, and it is served when the edge comes at E2 or later.
``ring_rst_n``  low at three ``ring_clk`` edges  the node drops ring words up to E3 and takes them from E4, so the
                                                 first packet must start at E4 or later
==============  ===============================  ==================================================================

A shorter pulse can leave a ready or valid flop set while the logic behind it is still being reset. The cycle-by-cycle
account is in the specification, under Resets.

Where requests meet
-------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
fill write and bank read of the same word in one  the read returns the old word. The fill rules keep this from
cycle                                             reaching a used pixel (ahead packets avoid the running footprint,
                                                  tail packets wait for its last read)
two lanes' statistics updates to one cell         served one at a time in queue order; both sums are added,
                                                  and the result does not depend on the order
a command against a frame change                  a command whose parity needs a memory that is closing or
                                                  solving waits in ``cmd_tready`` until the memory is free. It
                                                  holds the command port meanwhile, so every enabled lane's first
                                                  command of frame f+1 must come before any lane's first command
                                                  of frame f+2 (specification, Frames)
ring write against the core using the register    the write takes effect at one core edge. A lane reads gains,
                                                  and the solver reads lambda and the filter, at the start of
                                                  a frame or a solve, so a write during a frame or solve acts
                                                  from the next one
ring write to a counter as it counts              the write wins in that cycle; the count is lost
two ring requests in a row                        served in order through the three request channels
fill packet tail against a command waiting        the tail is written after the running block's last read, then
for it                                            the command waits no longer
================================================  ==========================================================

One-lane derivative
-------------------

``svh_one_lane`` is ``svh_top`` built with one lane. It has exactly the ports of ``svh_top``, with the same widths,
clocks and timing, so the chip connects either block the same way. Everything in this document holds for it, except
what the tables below state. Views 0 and 1 are the derivative's views. Views 2 and 3 belong to lane 1, which the
derivative does not have.

=============================  ===============================================================================
port or beat                   on the derivative
=============================  ===============================================================================
``out_tdata[63:32]``           always zero, also while the core is in reset (tied, not registered)
``out_tkeep[7:4]``             always zero, also while the core is in reset (tied, not registered)
``out_tvalid``                 the same as ``out_tkeep[0]``
command with header bit 1 set  taken at the port like every command discarded for its header, and counted in
(views 2 and 3)                ``FRAMING`` (lane does not exist). No pixel and no statistics update follow.
fill beat with bit 240 set     accepted at the port as usual and dropped. Lane 0's windows keep their contents,
                               a tail flag on it holds nothing, and it takes no parity injection.
=============================  ===============================================================================

========  ==========  =====  ========  =======================================================================
address   name        bits   reset     description on the derivative
========  ==========  =====  ========  =======================================================================
0x004     CONTROL     0      0         manual gains, as on ``svh_top``
                      1      1         lane 0 enable
                      2      0         reads zero, and a write to it is ignored
0x028     REVISION    7:0    0x00      metal revision on the base layers (read-only)
                      15:8   0x16      base-layer release, 1.6
                      31:16  0
========  ==========  =====  ========  =======================================================================

``CONTROL`` therefore reads 0x2 after a core reset, and 0x2 again after a write of 0x6. On ``svh_top`` it reads 0x6
after reset. Software can tell the two blocks apart by this bit, since ``ID`` is the same on both. ``REVISION``
reads 0x0000_1600 whatever is written to it.

With lane 0 disabled (``CONTROL`` bit 1 low), every command is discarded and counted, and no memory can be opened.
You enable lane 0 again with a write of 0x2 (or 0x3 for manual gains).
