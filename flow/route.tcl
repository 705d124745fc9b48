# Routing of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the clock tree stage at both corners
read_kit_corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Route globally and time the routes
# Global routing stops with an error on any overflow left, so detailed routing never starts on one.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute

# Repair what the routes cost, and route the changed nets again
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute_repair
report_cells groute_repair

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
puts "route: [route_violations $build_dir/reports/route_drc.rpt] router violations"

# Save the routed design
write_db $build_dir/5_route.odb
