# Clock tree and timing repair of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the placement at both corners
read_kit_corners
read_db $build_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left $padding_sites -right $padding_sites
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_corners place

# Take the SRAM clock pins off the clock
# The tree builder would give them a macro tree of their own, clocked well before the registers that talk to
# them. They go back on leaves of the register tree once it stands.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -no_inverters

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Find the nets of a clock that no clock gate stops, with the arrival at their drivers
proc free_nets {clock_net} {
    set found {}
    set nets [list $clock_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set arrival 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        lappend found [list $net $arrival]
    }
    return $found
}

proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# Pick the nearest net whose arrival plus the given delay meets the target, each net feeding two SRAMs at most
proc nearest_feed {nets delay target window x y used} {
    set best NULL
    set best_distance 0
    foreach entry $nets {
        lassign $entry net arrival
        if {abs($arrival + $delay - $target) > $window || [dict exists $used $net] && [dict get $used $net] >= 2} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            if {!$ok} continue
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# Hang each SRAM on the register tree through a buffer of its own
# The buffer is fed from the nearest net of the clock, behind no clock gate, whose arrival plus the buffer's
# delay meets the registers' mean arrival at the slow corner. A first pass takes an estimate of that delay, and
# a second moves each buffer's input by the delay it has.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [lindex $clock_buffers 1]
set sram_buffer_delay 30.0
set sram_arrival_window 12.0
set sram_pins {}
foreach entry $sram_clock_pins {
    lassign $entry iterm clock_name
    dict lappend sram_pins [list [$iterm getInst] $clock_name] $iterm
}
set targets {}
set used {}
set sram_buffers {}
dict for {key iterms} $sram_pins {
    lassign $key inst clock_name
    if {![dict exists $targets $clock_name]} {
        dict set targets $clock_name [mean_register_arrival [get_clocks $clock_name]]
    }

    # Place the buffer just outside the macro edge that carries the pins
    set pin [[lindex $iterms 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {max([$core xMin], [$box xMin] - $dbu)}]
    } else {
        set x [expr {min([$core xMax] - $dbu, [$box xMax] + $dbu)}]
    }

    lassign [nearest_feed [free_nets [$block findNet $clock_name]] $sram_buffer_delay \
        [dict get $targets $clock_name] $sram_arrival_window $x $y $used] net distance
    dict incr used $net
    set load_pins {}
    foreach iterm $iterms {
        $iterm connect $net
        lappend load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set name [string map {\\ "" . _ \[ _ \] _} [$inst getName]]
    set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name]
    lappend sram_buffers [list [$block findInst [get_full_name $buffer]] [lindex $iterms 0] $clock_name $x $y $net]
}
detailed_placement
estimate_parasitics -placement

# Move each buffer's input by its measured delay
foreach entry $sram_buffers {
    lassign $entry buffer iterm clock_name x y net
    set inst [$iterm getInst]
    set input [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    set delay [expr {$output - $input}]
    set nets [free_nets [$block findNet $clock_name]]
    dict incr used $net -1
    lassign [nearest_feed $nets $delay [dict get $targets $clock_name] $sram_arrival_window $x $y $used] better distance
    if {$better eq "NULL"} { set better $net }
    dict incr used $better
    if {$better ne $net} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $better
    }
    puts [format "cts: %s fed from %s, %.1f um away, buffer and wire %.1f ps" [$inst getName] [$better getName] \
        [expr {double($distance) / $dbu}] $delay]
}
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry buffer iterm clock_name
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "cts: %s arrives at %.1f ps, registers at %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [dict get $targets $clock_name]]
}

# Time the finished tree
# The SDC is read again, so that port delays count from the registers' mean clock arrival.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners cts

# Buffer scan_en, the resets and other wide nets
set_max_fanout $repair_max_fanout [current_design]
repair_design -case_ports

# Repair setup with LVT and RVT first, SLVT only for what remains
set_dont_use $slvt_pattern
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_pattern
set_dont_use $dont_use_cells
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $setup_margin
}

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners repair
report_cells repair
report_design_area

# Save the design with its trees
write_db $build_dir/4_1_cts.odb
