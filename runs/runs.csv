run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,d9ecb7a,detailed placement,-59.6,-125.6,,,,21296,78585,first full-size synthesis and placement; SS; ideal clocks; no timing repair
r02,1cc2ba3 less its bank-phase fix,detailed route,,,,0,1382,,,first route; violations at lane-1 bank pins where vias landed on the pins beside the banks' M4 supply rails
r03,1cc2ba3 less its padding and gap fixes,detailed route,,,,0,328,,,bank pins on one track phase; violations where AO332 sample muxes crowd one channel
r04,1cc2ba3 less its gap and margin fixes,detailed route,-3.9,-14.0,5.9,0,3,,91451,AO332 padded; 3 violations between banks 8 nm apart; fill input setup miss after detailed route
r05,1cc2ba3,ECO (final),23.6,0.0,1.5,0,0,22057,89175,banks opened to 152 nm; 15 ps repair margin at global route; extracted SS setup and FF hold
r06,1cc2ba3,whole sign-off,29.1,,-47.6,0,2479,,89175,SIGNOFF FAIL: 20 passed; structure grid macros lvs electrical slack(shift hold) drc(M7.W.2) ir(5.8%) record
r07,85ba2c9,whole sign-off,19.7,0.0,5.6,0,102,14768,89714,SIGNOFF FAIL: 27 passed; drc M6.W.2 (102 markers in 69 of 345 windows); IR 1.88%
r08,97ebafc,whole sign-off,19.1,0.0,6.6,0,0,14669,90310,SIGNOFF PASS: 28 passed; IR 2.15%; own port-register skew check 33.2 ps over the 30 ps bound (pending)
r09,9ff18ce,ECO (final),-27.3,-1331.5,6.4,0,0,,91251,index fixes; zero word for a pointer past the queue store put out_tready behind the read multiplexer; ECO hold padding rerouted 1300 nets
r09,79169af,ECO (final),27.5,0.0,6.0,0,0,,90269,clamped queue index; ECO hold repair only on a miss; port leaves tuned (widest spread 28.3 to 23.5 ps)
r09,430d76a,ECO (final),24.8,0.0,6.2,0,0,,89296,two register copies taken back (22 kept); two hold pads before scan inputs
r10,430d76a,whole sign-off,22.4,0.0,6.1,0,0,14668,89296,SIGNOFF PASS: 28 passed; clean checkout and empty build (make signoff --record); IR 1.64%; own checks pass (port-register skew 17.3 ps at most)
r11,808e408,release sign-off,22.4,0.0,6.1,0,0,14668,89296,SIGNOFF PASS with --release: 29 passed on the build of r10; design bench alone 28/30 and 19/20 mutants
r12,ee3f04b,ECO (final),13.5,0.0,5.4,0,0,,88764,memory clock gates placed beside their pins and balanced by the tree builder; gates hung on tree nets by hand came out 38 ps early to 73 ps late; 76.6 mW on the workload (--only power on a hand-hung layout of e47ff7f)
r13,02628af,whole sign-off,10.6,0.0,5.7,0,0,14609,88764,SIGNOFF PASS: 28 passed; clean checkout and empty build (make signoff --record); 75.9 mW on the workload (199.6 at 1.0); macro power within 0.35% of the duty prediction; leakage recovery SLVT 13.4 to 3.6%
r14,02628af,release sign-off,10.6,0.0,5.7,0,0,14609,88764,SIGNOFF PASS with --release: 29 passed on the build of r13; design bench alone 27/30 and 19/20 mutants; record check 20 of 20
r15,02628af,DRC draws,,,,,0,,,15 draws on the layout of r13 (its own and --seed 2 to 9 20 to 22 30 to 32): all clean; 281 of 345 windows judged and 64 not
r16,02628af,rebuild of release 1.1,10.57,0.0,5.677,0,,14609,88764,make release-layout RELEASE=1.1 from a clean worktree; every figure equal to r13; rtl check 121 random points against 2331 (r13 time-out of the last proof call; patience 1 reproduces 2331)
r17,841dbac,whole sign-off,14.5,0.0,5.8,0,0,14817,91020,SIGNOFF PASS: 29 passed; release 1.2 from a clean checkout (make signoff --record); pins frozen at 1.1 (frozen 4 of 4); 960 spare cells; capture timed (+352.2/+5.8 ps); 75.9 mW; rtl 120 random points
r18,841dbac (checkout 5a725eb),release sign-off,14.5,0.0,5.8,0,0,14817,91020,SIGNOFF PASS with --release: 30 passed on the build of r17 (frozen included); design bench alone 27/30 and 19/20 mutants; record check 20 of 20
r19,841dbac,DRC draws,,,,,0,,,9 draws on the layout of r17 (its own and --seed 2 to 9): all clean; 253 of 345 windows judged (85.2% of the signal wire) and 92 not
r20,2d11ed8 and 18425aa,metal-only fix of release 1.2.1,10.3,0.0,5.6,0,0,14817,91020,make release-layout RELEASE=1.2 equal to 1.2's digests (DEF; GDS without header dates); 7 spares of group 27 and 15 patch nets routed with every other net held; 0 router violations; wiring: only the 15 nets changed; masks M2-M7 and V1-V6; flow timing with parasitics extracted by the router
r21,18425aa,whole sign-off,15.1,0.0,5.8,0,0,14817,91020,SIGNOFF PASS: 30 passed; release 1.2.1 from a clean checkout (make signoff --record): release 1.2 rebuilt to its digests and the metal-only fix on it; frozen 11 of 11 against 1.2 (14 patch nets under frozen.except for their new M1-M2 vias); faults 2 of 2; rtl 123 random points; every own check passed
r23,18425aa,DRC draws,,,,,0,,,3 draws (--seed 2 3 9) and r21's own on the 1.2.1 layout: all clean; 184 of 345 windows judged (64.9% of the signal wire); all 6 windows with changed wiring judged
r22,18425aa,release sign-off,15.1,0.0,5.8,0,0,14817,91020,"SIGNOFF PASS with --release: 31 passed on the build of r21 (frozen, faults 2 of 2, record 20 of 20); design bench alone 27/30 and 19/20 mutants; coverage 99.7/99.1%"
r24,7356e9a,whole sign-off of both configurations,15.1,0.0,5.8,0,0,14817,91020,SIGNOFF PASS on both from a clean checkout (make signoff --record): svh_top (1.2) 29 passed; svh_top_eco (1.2.1) 30 passed with goals 13 of 13 and frozen 11 of 11 and faults 2 of 2; main line built to the 1.2 digests and the ECO to the 1.2.1 digests; 118 figures each equal to r17 and r21 but the RTL simulation time; every own check passed on both builds; figures here are the ECO's
r25,7356e9a,release sign-off of both configurations,15.1,0.0,5.8,0,0,14817,91020,SIGNOFF PASS with --release on the build of r24: svh_top (1.2) 30 passed; svh_top_eco (1.2.1) 31 passed with frozen 11 of 11 and goals 13 of 13 and faults 2 of 2 and record 20 of 20; design bench alone 27/30 and 19/20 mutants and 99.7/99.1% coverage on both; figures here are the ECO's
r26,0e1ea2e,synthesis and floorplan (svh_one_lane),,,,,,8237,47852,first synthesis of the one-lane derivative; outline derived at 66% and fixed: core 179.334 x 112.320 um; cell area is that of the flops as scan flops
r27,4ba6c19,global placement (svh_one_lane),-27.5,-462.7,,25,,8402,,first placement and the balance of the parts: west 55.8% and east 61.4% first; 56.5% and 60.1% kept; overflow is global route's tracks over the adjusted capacity with free tracks left; figures here of the kept placement on the final RTL
r28,54c0360,detailed route and GDS (svh_one_lane),15.0,0.0,7.5,0,0,,55258,first full passes: 160 V8 violations beside a statistics memory in the first; none after the memories moved; pins frozen from the second; shift hold repair at 12 ps for the reset pin's model budget
r29,50e879c,whole sign-off (svh_one_lane),16.2,0.0,6.9,0,0,8914,54649,first whole sign-off of the derivative in the working folder: 29 passed and record failed (no rows yet); release-layout 1.3 rebuilt commit 50e879c to its digests; every own check passed
r30,2d62dc3,make signoff of three configurations,16.2,0.0,6.9,0,0,8914,54649,clean clone and empty build: all three builds at their digests; SIGNOFF PASS svh_top 29 passed and svh_top_eco 30 passed and svh_one_lane 29 passed; --record wrote the derivative's rows; own checks passed; figures here are the derivative's
r31,0279153,release sign-off (svh_one_lane),16.2,0.0,6.9,0,0,8914,54649,rebuild at the digests of 1.3 then --release: SIGNOFF PASS 30 passed with record 20 of 20; mutants 26/30 and 18/20; coverage 99.5/99.0%
r32,951e56d,synthesis and global placement (svh_top_1600),-77.8,,,,,13610,79621,first synthesis and placement of the speed grade at 625.0 ps on svh_top's floorplan: +0.44% cell area against svh_top at 673.4 ps; 66.2% at the floorplan; slack at SS with ideal clocks and no repair; worst class the ports (out_tready to head_word); cell area that of the flops as scan flops
r33,6e8410e,detailed route and GDS (svh_top_1600),15.3,0.0,6.5,0,0,15046,92535,first full pass: closed by the flow's repair alone (after the tree -116.5 ps; final +11.4 ps in the flow's timing); slack figures from sign-off's slack item; leakage recovery's slew step swapped back 3 drivers; SLVT 6.3%; duplication 3 registers and no measurable gain against a pass without it
r34,55899b0,whole sign-off (svh_top_1600),15.3,0.0,6.5,0,0,14888,92535,first whole sign-off of the speed grade with --record: 29 passed and frozen failed (the check read the start under svh_top_1600 and release 1.2s DEF names svh_top); with the start renamed frozen passed 4 of 4; own checks all pass on the same build; bench alone 25 of 30 mutants before the speed grade's cases
r35,073b463,release sign-off and CI (svh_top_1600),15.3,0.0,6.5,0,0,14888,92535,SIGNOFF PASS with --release: 31 passed with mutants 27 of 30 and 18 of 20 by the bench alone and frozen 4 of 4 and record 20 of 20; make release-layout RELEASE=1.4 rebuilt commit 55899b0 to its digests; make ci passed on a clean clone of aed7cba with an empty home in 1883 s with all four builds at their digests
r36,e0acc0c,RTL simulation (svh_top),,,,,,,,solve time and throughput by order of traffic with the testbench and probes outside the repository: a solve takes 8870 cycles at k<=24 and 9254 at k=28 (96 divisions); throughput 2.3323 Gpixel/s on the workload as committed; 2.7541 with commands held back; 1.7765 with commands held back and tail packets at once; 2.5720 with frames of 24 and 26 blocks; not run on svh_top_1600 svh_one_lane or a netlist
r37,84b32e7,whole sign-off (svh_top release 1.5),14.9,0.0,5.9,0,0,14735,90402,command-port mend and REVISION 0x0000_1500 on the main line: new layout from the RTL; SIGNOFF PASS with --record and 30 passed (frozen 4 of 4; faults 3 of 3 with framing_wait failing errors); make port-paths +15.6 ps cmd_tlast into the cmd_tready register; own checks pass; make release-layout RELEASE=1.5 rebuilt commit 84b32e7 to its digests
r37,84b32e7,whole sign-off (svh_one_lane release 1.6),18.2,0.0,7.3,0,0,8967,55006,command-port mend and REVISION 0x0000_1600: new layout; SIGNOFF PASS with --record and 29 passed (faults 4 of 4); +33.4 ps cmd_tlast into the cmd_tready register; own checks pass
r37,0b5f2c3,whole sign-off (svh_top_1600 release 1.7),13.3,0.0,6.3,0,0,14959,93319,command-port mend and REVISION 0x0000_1700: new layout with the shift-mode hold margin at 12 ps after check-views failed core_rst_n by 1.0 ps in the first pass; SIGNOFF PASS with --record and 30 passed (frozen 4 of 4 against release 1.5; faults 3 of 3); +15.3 ps cmd_tlast into the cmd_tready register; own checks pass; make release-layout RELEASE=1.7 rebuilt commit 0b5f2c3 to its digests
r37,2947a24,CI,,,,,,,,make ci on a clean clone with an empty home passed in 1429 s with all three builds at the digests of releases 1.5 1.6 and 1.7
