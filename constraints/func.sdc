# Functional mode of svh_top and its levels (ps, fF)

# Clocks
# core_clk's period: svh_top's 673.4 ps (1.485 GHz). A level with another period sets it on this one line of its
# copy of this file (CORE_PERIOD in its level.mk), and every bound below that derives from the period follows it.
set core_period 673.4
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets, and the typical-only SRAM views twice as much
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# Command and fill streams
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast fill_tdata[*] fill_tvalid fill_tlast}]
set stream_outputs [get_ports {cmd_tready fill_tready}]
set_input_delay {*}$core_outside -max 340 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 340 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Pixel output stream
set pixel_inputs [get_ports out_tready]
set pixel_outputs [get_ports {out_tdata[*] out_tkeep[*] out_tvalid}]
set_input_delay {*}$core_outside -max 270 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 270 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# They are held static in functional mode. Half a core period (336.7 ps on svh_top) keeps them constrained without
# binding functional timing. Chain 15 belongs to the ring domain.
set scan_budget [expr {$core_period / 2}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Reset pins are asynchronous and enter only the first stage of their svh_reset_sync. Their arrival there is
# bounded to one core period, and to the ring's port budget on the ring side, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core are asynchronous. Requests and acknowledges cross as levels through svh_sync, with address
# and data held stable meanwhile, so only their skew is bounded, to one core period, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

