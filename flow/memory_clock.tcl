# Memory clock report of svh_top

source [file dirname [info script]]/settings.tcl
set report_file $::env(MEMORY_CLOCK_REPORT)

# Read the routed design with its extracted wires at both corners
read_kit_corners
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef

# Format a slack in ps, or a dash where no path ends
proc slack_ps {pin check scene} {
    set paths [find_timing_paths -to $pin -path_delay $check -scenes $scene]
    if {[llength $paths] == 0} { return "-" }
    format "%.1f" [get_property [lindex $paths 0] slack]
}

# List each macro clock pin against the registers that drive its macro
# The arrivals are at the slow corner. The registers are those whose outputs reach the macro's address, data and
# enable pins, and the gate's enable slack is read at both corners.
set table [open $report_file w]
puts $table [join {pin gate arrival_ps registers register_mean_ps register_min_ps register_max_ps \
    enable_setup_ss_ps enable_hold_ss_ps enable_setup_ff_ps enable_hold_ff_ps} \t]
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrivals {}
    set input_pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {clk rclk wclk} || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        lappend input_pins [get_pins [$inst getName]/$name]
    }
    foreach start [get_fanin -to $input_pins -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {![dict exists $clock_pins $name] || [get_property $start is_macro]} continue
        lappend arrivals [get_property [dict get $clock_pins $name] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]

    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk rclk wclk}} continue
        set pin [get_pins [$inst getName]/$name]
        set gate [string map {\\ ""} [[[[$iterm getNet] getFirstOutput] getInst] getName]]
        set enable [get_pins $gate/ENA]
        set line [list [get_full_name $pin] $gate [format "%.1f" [get_property $pin arrival_max_rise]] \
            [llength $arrivals] [format "%.1f" $mean] [format "%.1f" [lindex $arrivals 0]] \
            [format "%.1f" [lindex $arrivals end]]]
        foreach scene {ss ff} {
            lappend line [slack_ps $enable max $scene] [slack_ps $enable min $scene]
        }
        puts $table [join $line \t]
        puts [format "memory_clock: %-70s at %s ps, its registers %s to %s ps (mean %s)" [get_full_name $pin] \
            [lindex $line 2] [lindex $line 5] [lindex $line 6] [lindex $line 4]]
    }
}
close $table
puts "memory_clock: wrote $report_file"
