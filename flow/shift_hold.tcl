# Shift-mode hold repair of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the tree stage in shift mode at both corners
# Functional repair never sees the reset synchronizers' first stages in shift mode, where the reset pins
# reach them with no input delay and miss hold by up to 50 ps.
read_kit_corners
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
estimate_parasitics -placement
report_corners shift

# Repair hold only, and legalize the new buffers
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners shift_repair

write_db $build_dir/4_cts.odb
