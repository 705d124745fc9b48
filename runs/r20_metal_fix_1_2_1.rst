r20: release 1.2 rebuilt, and the metal-only fix of release 1.2.1 on it
=======================================================================

Release 1.2.1 adds the read-only register ``REVISION`` at 0x028 (0x0000_1201) to the layout of release 1.2 with
spare cells and new wiring on M2 to M7. This run rebuilt the base, made the patch and checked it in the working
folder at commits 2d11ed8 and 18425aa, before the sign-off run r21 from a clean checkout.

Base
----

``make release-layout RELEASE=1.2`` built commit 841dbac in a worktree at eight threads (stage times 432 s, flow
figures: setup SS +15.0 ps, hold FF +4.5 ps, 91,020 cells). Its final DEF and GDS were compared with the digests of
release 1.2 before any edit:

::

   release_digests: final.def (sha256) equal, 01800c42e2d3e3901242dec2fdb99d764bbe14fe7ad4c821a5b918d760409d85
   release_digests: final.gds (gds) equal, 8ed6ca4ede9b53e4f0b1d1499d8d471f8f7951c17fcc5aebd2c4e0d35c2ead67

The digests had not been committed with release 1.2. They were taken from the build of release 1.2's flow inputs
kept in the build folder since run r17, whose GDS has the digest that the 1.2 views manifest lists for
``svh_top.gds`` (972aacba...). The raw GDS of the rebuild differed from it in 1,734 bytes, all in the dates that the
GDS writer puts in the library and structure headers. The GDS is therefore digested with those dates set to zero
(``scripts/release_digests.py``), and ``scripts/def2gds.py`` now writes no dates. ``releases/1.2.digests`` holds the
two digests, and the release rule fails on a mismatch.

Patch
-----

The first patch took the eight address bits from the address registers' outputs and merged the select at the D
nets, with a NAND2 in place of the inverters that drive bits 0 and 9. It missed setup by 23.2 ps at SS:
``access_address[7]`` to ``ack_data[73]`` lost 96 ps against the base. The spare NAND2x1 drove the 20 um to the
three registers in 60 ps where the INVx2 took 25 ps, the AND4x1 before it gained a 20 um load (+20 ps), the register
output gained 13 um of wire (+25 ps on the whole read multiplexer), and the slower edge cost 8 ps of setup time.

The kept patch reads the base's slack (``flow/metal_fix_slack.tcl``) and takes both ends from where the slack is.
``scripts/metal_fix_patch.py`` gives each of the 93 nets that the address registers alone drive its truth table
over the eight address bits, and takes the fewest product terms whose product is word address 0x0A, the most slack
first. No set of three exists, so four nets make the decode. The select joins each bit at the input of its last gate
with the most slack:

::

   metal_fix_patch: decode term       _023475_ = !a7 & !a6 & !a5 & !a4, setup slack 128.9 ps
   metal_fix_patch: decode term       _017272_ = !a0, setup slack 73.8 ps
   metal_fix_patch: decode term       _023473_ = a3 & !a2, setup slack 53.6 ps
   metal_fix_patch: decode term       _023391_ = a1, setup slack 35.3 ps
   metal_fix_patch: bit  0 joins _124648_ (AND5x1_ASAP7_75t_L) at B, setup slack 139.4 ps, through and
   metal_fix_patch: bit  9 joins _135046_ (AND4x1_ASAP7_75t_L) at A, setup slack 152.0 ps, through and
   metal_fix_patch: bit 12 joins _134969_ (OR4x2_ASAP7_75t_L) at B, setup slack 212.7 ps, through or2
   metal_fix_patch: group 27 at (50.9, 75.0) um, 9.2 um from the patch's gates at (49.6, 84.1) um

The spares, listed before routing with the farthest pin that each reaches:

=====================  ====================  ====================  ================================  ========
spare                  cell                  output                inputs                            reach um
=====================  ====================  ====================  ================================  ========
``spare_g27_nand2_0``  NAND2x1_ASAP7_75t_L   revision_decode_a_n   A=_023475_ B=_017272_             12.6
``spare_g27_nand2_1``  NAND2x1_ASAP7_75t_L   revision_decode_b_n   A=_023473_ B=_023391_             10.9
``spare_g27_nor2_0``   NOR2x1_ASAP7_75t_L    revision_select       A=decode_a_n B=decode_b_n          1.0
``spare_g27_inv_0``    INVx2_ASAP7_75t_L     revision_select_n     A=revision_select                  0.6
``spare_g27_and2_0``   AND2x2_ASAP7_75t_L    revision_read_0       A=_063714_ B=revision_select_n    17.9
``spare_g27_mux2_0``   AO22x1_ASAP7_75t_L    revision_read_9       A1=_076072_ A2=revision_select_n   9.9
``spare_g27_or2_0``    OR2x2_ASAP7_75t_L     revision_read_12      A=_063636_ B=revision_select      10.6
=====================  ====================  ====================  ================================  ========

The AO22 works as an AND2, its B pair left on the tie. Eleven spare inputs left tie net ``spare_g27_low_0``, and three
gate inputs moved to the new nets. No cell was added, removed, moved or resized. ``make check-equivalence`` proved
the patched netlist equal to the revised RTL in 79 s (25 duplicated registers merged, as in CI).

Routing and comparisons
-----------------------

``flow/metal_fix.tcl`` held the other 98,090 nets as special wiring (1,710,268 shapes) and routed the 15 patch
nets on M2 to M7 in 20 s with no router violation. ``scripts/splice_wiring.py`` copied their wiring into the
patched DEF. The whole fix stage took 71 s.

``make compare-wiring`` found exactly the 15 listed nets changed, 96 um of wire added in all (41.9 um before,
138.3 um after), in six DRC windows (columns 4 and 5, rows 7 to 9). ``make compare-masks`` found 12 masks changed:
M2 to M7 and V1 to V6. The M1 exclusive-or is empty in all 48 places where a cell differs, because each new M1-to-M2
via lands inside a cell's M1 pin.

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
layer       M2       V1       V2       M3       V3       M4       V4       M5       V5       M6       V6       M7
xor um2     0.160    0.016    0.026    0.252    0.025    0.533    0.022    1.829    0.021    0.496    0.012    1.294
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Sign-off's ``frozen`` check (``--only frozen``) passed ports, pins, pin order, outline, base layers, V7, M8, V8 and
M9, and found 0 cells added, removed, resized or moved and 15 nets rerouted. It failed ``layer/M1`` on 14 new
M1-to-M2 vias of 14 patch nets (``_023391_ (VIA12 new at 49.491 85.167)`` and 13 more): the check counts a via under
its lower metal. The net of ``!a0`` kept its vias. Those 14 nets are listed under ``frozen.except`` with the reason,
so every other net is still held on M1, and the mask comparison shows that no M1 shape changed.

Timing
------

``flow/metal_fix_final.tcl``, extracted at both corners, functional mode, with the base timed by the same
script:

====================  =========  =========
figure                1.2 base   1.2.1
====================  =========  =========
setup SS, worst       +13.9 ps   +10.3 ps
hold SS, worst        +16.9 ps   +16.9 ps
setup FF, worst       +153.7 ps  +153.7 ps
hold FF, worst        +5.6 ps    +5.6 ps
through the patch     (none)     +84.6 ps setup SS, +78.7 ps hold FF
====================  =========  =========

The new worst setup path is bit 5 of the read value (``access_address[1]`` to ``ack_data[69]``), not through the
patch: the tap of ``a1`` adds 3.2 fF to ``_087514_`` (INVx1), 17.8 ps, and the path loses 25 ps. ``a1`` exists only
on that inverter and on the register output, both with 35.3 ps of slack, so no tap is cheaper. The worst path of
release 1.2, ``out_tready`` to ``head_word``, is unchanged (+13.9 ps). No repair was needed.

Views
-----

``make views check-views`` passed 41,493 checks, with the seven used spares listed by function and nets. The
abstract is byte-equal to release 1.2's. No Liberty arc appeared or disappeared. The largest port arc change is
0.06 ps (SS), and the SS minimum period of ``core_clk`` moved from 658.4 to 663.2 ps, as the worst setup path did.
The scan description and duplication list are identical to 1.2's.
