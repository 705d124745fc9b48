r36: solve time and throughput by order of traffic
==================================================

The specification gave no figure for the length of a solve, and its throughput figure named no order of commands and
fill packets. This run measured both with the testbench on the RTL of commit e0acc0c, in the project's simulator
(``simulate_rtl`` of ``tools/verify_tools.mk``) at two threads, with ``svh_tb`` as top, the file lists
``rtl/files.f`` and ``rtl/sim.f``, ``tb/svh_tb.sv`` and a probe module bound into the bench, and the plusargs
``+test=NAME +verbose +period_ns=0.6734``. Each run took under a second of simulation and ended with ``BENCH PASS``.

The probes stood in a folder outside the repository and looked inside the design, which the bench itself never does.
One printed every change of ``u_stats.memory_state`` with the bench's core cycle. The other printed, for every division
of ``u_solver``, the leading one k of the denominator and the cycles from its ``NUMERATOR`` state to the end of its
``ROTATE`` state, and the length of each solve from its start to ``DONE``.

Solve time
----------

The ``workload`` and ``frames`` cases of ``tests/cases`` were run as committed. From the ``frames`` log::

    command accepted for lane 0 at cycle 20521
    probe: cycle 20524 memory states 3 1 (0 free, 1 open, 2 closing, 3 solving)
    division probe: solve of 96 divisions from cycle 20524 to 29776, 9252 cycles
    probe: cycle 29778 memory states 0 1 (0 free, 1 open, 2 closing, 3 solving)

==============================  ============  ============  ======================  ===============
solve                           k             cycles of a   solving to free         closing command
                                              division                              to free
==============================  ============  ============  ======================  ===============
``workload``, memory 0          24            51            3325 to 12195, 8,870    8,873
``frames``, first, memory 0     18 and 19     51            1264 to 10134, 8,870    8,873
``frames``, second, memory 1    18 and 19     51            11085 to 19955, 8,870   8,873
``frames``, third, memory 0     28            55            20524 to 29778, 9,254   9,257
==============================  ============  ============  ======================  ===============

Every solve had 96 divisions. The first two solves of ``frames`` had 112 at k = 18 and 80 at k = 19 between them.

A division takes 51 cycles up to k = 24. Below that, the normalizing shifts of the denominator outlast the products
of the numerator, and each shift saves a cycle of the final shift, so the sum stays the same. Above it the final
shift of k - 12 cycles adds one cycle for each bit, so a solve takes 8,870 + 96 (k - 24) cycles when every k is the
same, and at most 9,542 at k = 31. The last figure follows from the RTL: no case reaches k = 31, so it was not
measured. The memory changed to solving three cycles after the accepted command by which the last lane left its
frame, since the frame's last blocks had left the pipeline by then.

Throughput by order
-------------------

A script outside the repository built variants of the ``workload`` case with the case generator's own
``build_workload``, ``traffic`` and ``Case.block``, and wrote them to a folder that ``+cases=`` named:

* longer frames: ``build_workload`` with 48 blocks a lane and the frame split at 24 (24 and 26 blocks a lane with
  the rounding-edge blocks),
* commands held back: ``Case.block`` with the wait before the tail packets also on a block without one, so that its
  command, too, leaves about 240 cycles after the lane's previous one,
* tail packets at once: the same, with the tail packets sent before the wait rather than after it,
* four frames: ``traffic`` with 24 or 96 blocks a lane and the parity changed every 6 or 24 blocks, with the
  workload's manual gains and no ring writes between frames.

=========================================================  ========================  ========  ======  ============
case                                                       blocks of a lane in each  Gpixel/s  cycles  blocks
                                                           frame
=========================================================  ========================  ========  ======  ============
``workload`` as committed                                  6 and 8                   2.3323    13,100  14 and 14
longer frames                                              24 and 26                 2.5720    18,278  50 and 50
commands held back                                         6 and 8                   2.7541    12,937  14 and 14
commands held back, longer frames                          24 and 26                 2.7824    17,788  50 and 50
commands held back, tail packets at once                   6 and 8                   1.7765    13,931  14 and 14
tail packets at once, commands as in ``workload``          6 and 8                   2.6154    12,892  14 and 14
four frames of 24 blocks a lane                            24                        2.1519    35,172  96 and 96
four frames of 6 blocks a lane                             6                         0.8176    23,572  24 and 24
=========================================================  ========================  ========  ======  ============

The ``workload`` figure is that of r17, so commit e0acc0c left the workload's cycles as they were. In the committed
order, lane 1's commands came 479 to 491 cycles apart three times, against 260 to 313 otherwise. Each of the three
was taken five cycles after a lane 0 command (cycles 1986, 2778 and 4681) of a block without a tail packet, which had
gone out right after its ahead packet and held the command port until lane 0's running block ended. With every
command held back, lane 1's commands came at most 299 cycles apart. Sent at once with the commands held back, each
tail packet held the fill port from its ahead packet to the running block's last read, and most commands of both
lanes came 416 to 477 cycles apart.

Tail packets at once with the committed command order gave more than the committed order. The bench counts the wait
before a tail packet from the end of the lane's ahead packets, so an ahead packet delayed on the busy fill port delays
the tail packet and the command too, and without the wait that delay is not added. Two of lane 1's three long gaps
closed. This case is not in the specification's table, since it mixes the two rules.

With four frames of 6 blocks a lane, lane 0's first command of frame 2 waited for the solve of frame 0 and was taken
at cycle 12196, a cycle after memory 0 returned to free. Lane 1's last command of frame 1 waited behind it on the
command port and was taken at cycle 12201. Frames of 24 blocks a lane still waited, since 48 blocks take about 6,500
cycles against 8,870 for the solve.

Not checked
-----------

* The variants and probes are not in ``tests/cases`` or ``tb/``, and no run of sign-off or CI repeats them.
* No order was run on ``svh_top_1600`` or ``svh_one_lane``, or on a netlist. Their cycles are those of the RTL, so the
  rates scale with the clock.
* No case drives k above 28, so the bound of 9,542 cycles rests on the RTL alone.
* The bench's grant gives the ports to the lanes in turn. An order in which one lane sends several commands in a row
  was not run.
