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

# Place the memory clock gates beside their pins
# Each macro clock pin is driven by a clock gate of its own, which is sized for the pin's load and placed next to
# the pin, so that the gated wire stays short. The gates stay on the clock: the tree builder balances the macro
# pins behind them against the registers, counting the gate's delay.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        $gate swapMaster [$db findMaster $memory_gate_cell]

        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set x [expr {max([$core xMin], [$box xMin] - $dbu - $width)}]
        } else {
            set x [expr {min([$core xMax] - $width, [$box xMax] + $dbu)}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend memory_pins $iterm
    }
}
detailed_placement
puts "cts: [llength $memory_pins] memory clock gates placed beside their pins"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -no_inverters

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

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

# Compare the macro clock pins with the registers
foreach iterm $memory_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock [lindex [get_property $pin clocks] 0]
    puts [format "cts: %s arrives at %.1f ps, registers at %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [mean_register_arrival $clock]]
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
