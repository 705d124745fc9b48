# Placement of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl

# Read the floorplan and constraints
read_kit
read_db $build_dir/2_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Free the scan controls, so that repair sees shift paths as well as functional ones
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Keep room for pin access beside the widest multiplexers
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites

# Place globally, copy late flops with far loads, stitch the chains by location, and place again with them
global_placement -timing_driven -routability_driven -density $place_density
source [file dirname [info script]]/duplicate.tcl
scan_stitch $scan_chains
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Buffer every data port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Add the spare cells, so that legalization, the clock tree and routing take them in
source [file dirname [info script]]/spares.tcl

# Legalize
detailed_placement
improve_placement
check_placement -verbose

# Save the placed design
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
