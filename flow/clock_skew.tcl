# Clock skew at the port registers

# Find the registers behind each port interface, with their clock pins, by interface and clock
proc port_register_groups {} {
    set skipped $::reset_ports
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
    }
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set instance [get_property $pin instance]
        if {[get_property $instance is_macro]} continue
        dict set clock_pins [get_full_name $instance] $pin
    }
    set groups {}
    foreach interface $::port_interfaces {
        set ends {}
        foreach port [get_ports ${interface}*] {
            if {[get_full_name $port] in $skipped} continue
            if {[get_property $port direction] eq "input"} {
                lappend ends {*}[get_fanout -from $port -endpoints_only]
            } else {
                lappend ends {*}[get_fanin -to $port -startpoints_only]
            }
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_property $pin instance]]
            if {![dict exists $clock_pins $name]} continue
            set clock_pin [dict get $clock_pins $name]
            set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
            dict set groups [list $interface $clock] $name $clock_pin
        }
    }
    return $groups
}

# Spread of each port interface's clock arrivals, with its registers' clock pins from earliest to latest
proc port_spreads {groups} {
    set spreads {}
    dict for {group members} $groups {
        set arrivals [lmap {name pin} $members { list $pin [get_property $pin arrival_max_rise] }]
        set sorted [lsort -real -index 1 $arrivals]
        set spread [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
        dict set spreads $group [list $spread [lmap entry $sorted { lindex $entry 0 }]]
    }
    return $spreads
}

proc widest_spread {spreads} {
    set widest 0.0
    dict for {group entry} $spreads { set widest [expr {max($widest, [lindex $entry 0])}] }
    return $widest
}

# Threshold voltage flavour of a clock cell one step slower or faster, or nothing
proc vt_step {master direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master all stem flavour]} { return "" }
    set index [expr {[lsearch $order $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    set cell ${stem}[lindex $order $index]
    if {[llength [get_lib_cells -quiet */$cell]] == 0} { return "" }
    return $cell
}

# Tune the clock leaves of the port registers by threshold voltage
# The registers behind one interface should see one clock, since their port delays count from a single mean
# arrival, and the tree leaves them spread by the leaves' wires. The driver of the leaf that clocks an
# interface's earliest registers (a clock buffer or a clock gate) is swapped to the next slower flavour, or that
# of its latest registers to the next faster one, measured on the extracted wires, and kept where the widest spread
# of all interfaces narrows and the leaf's slew stays within the limit. A flavour swap keeps the cell's outline
# and pins, so no wire changes.
proc tune_port_leaves {target max_slew max_swaps} {
    set groups [port_register_groups]
    set spreads [port_spreads $groups]
    set widest [widest_spread $spreads]
    puts [format "skew: widest port interface spread %.1f ps before tuning" $widest]
    set tried {}
    set swaps 0
    while {$widest > $target && $swaps < $max_swaps} {
        set improved 0
        set order [lsort -real -decreasing -index 1 [lmap {group entry} $spreads { list $group [lindex $entry 0] }]]
        foreach item $order {
            lassign [dict get $spreads [lindex $item 0]] spread pins

            # Take the leaves of the earliest registers to slow and those of the latest to speed up
            set candidates {}
            foreach {list direction} [list $pins 1 [lreverse $pins] -1] {
                set leaves {}
                foreach pin $list {
                    set net [get_nets -of_objects $pin]
                    if {[dict exists $leaves [get_full_name $net]]} continue
                    dict set leaves [get_full_name $net] 1
                    lappend candidates $pin $direction
                    if {[dict size $leaves] >= $::port_clock_leaves} break
                }
            }
            foreach {pin direction} $candidates {
                set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $driver] != 1} continue
                set instance [get_property $driver instance]
                set name [get_full_name $instance]
                set master [get_property $instance ref_name]
                set cell [vt_step $master $direction]
                if {$cell eq "" || [dict exists $tried $name,$direction]} continue
                dict set tried $name,$direction 1
                replace_cell $instance $cell
                set slew 0.0
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    set slew [expr {max($slew, [get_property $load slew_max])}]
                }
                set candidate [port_spreads $groups]
                set narrower [widest_spread $candidate]
                if {$narrower < $widest - 0.1 && $slew <= $max_slew} {
                    puts [format "skew: %s %s to %s, widest spread %.1f ps" $name $master $cell $narrower]
                    set spreads $candidate
                    set widest $narrower
                    incr swaps
                    set improved 1
                    break
                }
                replace_cell $instance $master
            }
            if {$improved} break
        }
        if {!$improved} break
    }
    dict for {group entry} $spreads {
        puts [format "skew: port registers %-16s spread %.1f ps" $group [lindex $entry 0]]
    }
    return $swaps
}

# Pad the few endpoints that meet hold by less than the margin
# Each gets a buffer just before its pin, where its setup slack leaves room for three buffer delays. The router's
# own hold repair would also pad every endpoint near the margin and reroute a thousand nets. Returns the count.
proc pad_hold_endpoints {hold_margin buffer_cell buffer_delay tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [dict exists $pins [get_full_name $pin]]} continue
        if {[get_property $pin slack_max] < 3 * $buffer_delay} continue
        dict set pins [get_full_name $pin] $pin
    }
    set count 0
    dict for {name pin} $pins {
        set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name holdpad_${tag}_$count -net_name holdpad_${tag}_$count
        puts [format "skew: hold pad before %s, hold slack %.1f ps" $name [get_property $pin slack_min]]
        incr count
    }
    return $count
}
