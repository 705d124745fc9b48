# Worst setup paths of each port interface at the slow corner

source [file dirname [info script]]/settings.tcl
read_kit
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $::env(STAGE_SPEF)

# Report the worst path of a group of ports, as slack in ps, start and end
proc report_group {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "port_paths: $label, no constrained path"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "port_paths: %s, worst setup slack %+.1f ps, %s to %s" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Group the ports by interface, inputs into the block and outputs out of it
puts "port_paths: [file tail $::env(STAGE_DB)] at SS 0.63 V 100 C, functional mode, derated, routed parasitics"
set ready_register [get_pins -hierarchical -quiet *u_cmd_in.cmd_tready*/D]
report_group "cmd_tlast and cmd_tvalid to the cmd_tready register" -from [get_ports {cmd_tlast cmd_tvalid}] \
    -to $ready_register
report_group "cmd_ inputs" -from [get_ports {cmd_tdata* cmd_tvalid cmd_tlast}]
report_group "cmd_tready output" -to [get_ports cmd_tready]
report_group "fill_ inputs" -from [get_ports {fill_tdata* fill_tvalid fill_tlast}]
report_group "fill_tready output" -to [get_ports fill_tready]
report_group "out_tready input" -from [get_ports out_tready]
report_group "out_ outputs" -to [get_ports {out_tdata* out_tkeep* out_tvalid}]
report_group "ring_ inputs" -from [get_ports {ring_in_*}]
report_group "ring_ outputs" -to [get_ports {ring_out_*}]
