# Timing closure on the routed svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl
source [file dirname [info script]]/clock_skew.tcl

# Read the routed design at both corners
read_kit_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/reports/5_route.spef
read_spef $build_dir/reports/5_route.spef
report_corners routed

# Tune the clock leaves of the port registers on the extracted wires
# The tree is built on estimated wires, and routing spreads its leaves further apart.
tune_port_leaves $port_clock_target $clock_max_slew $port_clock_swaps

# Repair what is left in rounds, routing the changed nets after each
# Only nets that a round touches are routed anew. The router's hold repair runs only where hold fails: it also pads
# endpoints that meet hold narrowly, and the thousand nets that this reroutes cost setup on met paths. Endpoints
# that meet hold by less than the margin get a buffer each in the first round instead. The rounds stop when
# nothing is left to do or a round gains nothing.
set previous_setup -1
if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_worst [sta::worst_slack_cmd max]
    set hold_worst [sta::worst_slack_cmd min]
    set setup_open [expr {$setup_worst < $eco_setup_margin * 1e-12 && $setup_worst > $previous_setup + 0.5e-12}]
    set hold_open [expr {$hold_worst < $hold_margin * 1e-12 && $round == 1}]
    if {!$setup_open && !$hold_open && $hold_worst >= 0} break
    global_route -start_incremental
    set previous_setup $setup_worst
    if {$setup_open} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[sta::worst_slack_cmd min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    } elseif {$hold_open} {
        pad_hold_endpoints $hold_margin $hold_pad_buffer $hold_pad_delay $round
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    puts "eco: round $round, [route_violations $build_dir/reports/eco_drc.rpt] router violations"

    # Time the new wires
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build_dir/reports/eco.spef
    read_spef $build_dir/reports/eco.spef
    report_corners eco_$round
}
puts "eco: [expr {$round - 1}] rounds"

# Fill the rows and connect every supply pin
filler_placement $filler_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Save the repaired design before extraction, which drops the router's patches
write_db $build_dir/6_eco.odb

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/reports/6_eco.spef
read_spef $build_dir/reports/6_eco.spef
report_corners repaired
