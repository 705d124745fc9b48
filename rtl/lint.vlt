`verilator_config

// Reserved command bits and the scan inputs, which only the stitched netlist uses
lint_off -rule UNUSEDSIGNAL -file "*/svh_cmd_in.sv" -match "*cmd_tdata*"
lint_off -rule UNUSEDSIGNAL -file "*/svh_top.sv" -match "*scan_in*"
