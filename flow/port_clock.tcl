# Clock arrival at the port registers of svh_top

source [file dirname [info script]]/settings.tcl
set interfaces $::env(PORT_INTERFACES)
set table_file $::env(PORT_CLOCK_TABLE)

# Read the design with its clock trees at the slow corner
read_kit
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Extract a routed design, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rc_rules
    set spef [file rootname $table_file].spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "port_clock: [file tail $::env(STAGE_DB)] at SS, $parasitics"

# Skip the clock and reset inputs, which belong to no data interface
set skipped_ports $reset_ports
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped_ports [get_full_name $source] }
}

# Note the clock pin of every flip-flop and macro
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}

# Find the registers behind each interface's ports and their clock arrival
set table [open $table_file w]
puts $table "interface,side,clock,register,arrival_ps"
foreach interface $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports ${interface}*] {
        if {[get_full_name $port] in $skipped_ports} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins {}
    if {[llength $inputs]} { lappend pins capture [get_fanout -from $inputs -endpoints_only] }
    if {[llength $outputs]} { lappend pins launch [get_fanin -to $outputs -startpoints_only] }

    set seen {}
    set registers {}
    set gates {}
    foreach {side side_pins} $pins {
        foreach pin $side_pins {
            if {[get_property $pin is_port]} continue
            set instance [get_property $pin instance]
            set name [get_full_name $instance]

            # Count a clock gate apart
            # It also captures port data at its enable, but it sits higher in the tree than the registers it
            # gates, so it is left out of the skew.
            if {![dict exists $clock_pins $name]} {
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    if {[llength [get_property $output clocks]]} { dict set gates $name 1 }
                }
                continue
            }
            if {[dict exists $seen $side,$name]} continue
            dict set seen $side,$name 1
            dict set registers $name 1
            set clock_pin [dict get $clock_pins $name]
            set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]

            # Take the arrival midway between the early and late derated ones, as the tree builder saw it
            set early [get_property $clock_pin arrival_min_rise]
            set late [get_property $clock_pin arrival_max_rise]
            set arrival [expr {($early + $late) / 2}]
            puts $table [format "%s,%s,%s,%s,%.2f" $interface $side $clock $name $arrival]
        }
    }
    puts [format "port_clock: %s %d ports in, %d out, %d port registers, %d clock gates left out" $interface \
        [llength $inputs] [llength $outputs] [dict size $registers] [dict size $gates]]
}
close $table
puts "port_clock: wrote $table_file"
