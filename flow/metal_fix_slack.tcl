# Slack of the register read path of svh_top before a metal-only fix

source [file dirname [info script]]/settings.tcl

# Read the base layout with its extracted wires at both corners
read_kit_corners
read_def $::env(BASE_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
set spef $build_dir/reports/metal_fix_base.spef
write_spef $spef
read_spef $spef

# Collect the pins of the gates that the address registers reach before any register
set block [ord::get_db_block]
set gates {}
set nets {}
foreach inst [$block getInsts] {
    if {[string match {*u_regs.access_address*} [$inst getName]]} {
        lappend nets [[$inst findITerm QN] getNet]
    }
}
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $gates [$inst getName]] || [[$inst getMaster] isSequential]} continue
        dict set gates [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
set pins {}
foreach name [dict keys $gates] {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]]] { lappend pins $pin }
}

# Write the worst setup slack at SS and hold slack at FF of each pin
set table [open $::env(SLACK_TABLE) w]
puts $table [join {pin net setup_ps hold_ps} \t]
set written {}
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} continue
    dict set written $name 1
    set net [get_net -of_objects $pin]
    if {$net eq ""} continue
    set setup [find_timing_paths -through $pin -path_delay max -scenes ss]
    set hold [find_timing_paths -through $pin -path_delay min -scenes ff]
    if {[llength $setup] == 0 || [llength $hold] == 0} continue
    puts $table [format "%s\t%s\t%.1f\t%.1f" $name [get_full_name $net] [get_property [lindex $setup 0] slack] \
        [get_property [lindex $hold 0] slack]]
}
close $table
puts "metal_fix_slack: [dict size $written] pins written to $::env(SLACK_TABLE)"
