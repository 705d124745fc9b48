svh_sync.sv
svh_reset_sync.sv
svh_clock_gate.sv
svh_stats_ram.sv
svh_tile_bank.sv
svh_tile_slot.sv
svh_secded_encode.sv
svh_secded_decode.sv
svh_bilinear.sv
svh_gain.sv
svh_blend.sv
svh_round_clamp.sv
svh_pixel_datapath.sv
svh_lane.sv
svh_cmd_in.sv
svh_fill_in.sv
svh_out_merge.sv
svh_stats.sv
svh_reciprocal.sv
svh_solver_multiplier.sv
svh_gain_solver.sv
svh_regs.sv
svh_ring_node.sv
svh_top.sv
svh_top_1600.sv
