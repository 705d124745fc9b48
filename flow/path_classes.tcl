# Worst setup paths of a stage by class

source [file dirname [info script]]/settings.tcl
read_kit
read_db $::env(STAGE_DB)

# Time the built clock trees from the clock tree stage on, and ideal clocks before it
if {![regexp {^[23]_} [file tail $::env(STAGE_DB)]]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# Sort an endpoint's worst path into its class by where it starts and ends
# The classes follow the timing plan: ports, coordinate stepping and bank addresses, SRAM read to the taps,
# multipliers, statistics and solver, and the rest.
proc path_class {start end start_macro end_macro} {
    if {![string match */* $start] || ![string match */* $end]} { return ports }
    if {$start_macro} { return sram_read }
    if {$end_macro || [regexp {(column|row)_step|coord|address|u_slot|u_bank} $start]} { return stepping_address }
    if {[regexp {u_gain_[ab]|u_blend} $end]} { return multipliers }
    if {[regexp {u_stats|u_solver|u_reciprocal} $end]} { return statistics_solver }
    return other
}

# Collect the worst path of every endpoint under the slack bound
set bound [expr {[info exists ::env(CLASS_SLACK_BOUND)] ? $::env(CLASS_SLACK_BOUND) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set report [open $::env(CLASS_REPORT) w]
puts $report "class\tslack_ps\tstartpoint\tendpoint"
set worst {}
set count {}
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set start_macro [expr {[string match */* $start] && [get_property [get_property $start_pin instance] is_macro]}]
    set end_macro [expr {[string match */* $end] && [get_property [get_property $end_pin instance] is_macro]}]
    set class [path_class $start $end $start_macro $end_macro]
    set slack [get_property $path slack]
    puts $report [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
    if {![dict exists $worst $class]} { dict set worst $class [list $slack $start $end] }
    dict incr count $class
}
close $report

# Print each class's worst path and endpoint count
puts [format "path_classes: %s, %d endpoints under %s ps" [file tail $::env(STAGE_DB)] [llength $paths] $bound]
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts [format "path_classes: %-18s %5d endpoints, worst %7.1f ps, %s -> %s" $class [dict get $count $class] \
        $slack $start $end]
}
