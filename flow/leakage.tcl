# Leakage recovery on the routed svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the routed design with its extracted wires
# The typical corner is read for its leakage only. Timing is judged at the slow corner for setup and at the fast
# corner for hold, as in the other stages.
read_kit_corners {ss ff tt}
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
read_spef $build_dir/reports/6_eco.spef

# Leakage of the standard cells and in all at a corner, in mW
proc leakage_power {stage corner} {
    set path $::build_dir/reports/power_${stage}_$corner.json
    report_power -corner $corner -format json -digits 4 > $path
    set file [open $path]
    set text [read $file]
    close $file
    set groups {}
    foreach {all group leakage} [regexp -all -inline {"(\w+)":\s*\{[^\}]*?"leakage":\s*([-0-9.eE+]+)} $text] {
        dict set groups $group [expr {1e3 * $leakage}]
    }
    set total [dict get $groups Total]
    return [list [expr {$total - [dict get $groups Macro]}] $total]
}

proc report_leakage {stage} {
    foreach corner {tt ss} {
        lassign [leakage_power $stage $corner] cells total
        puts [format "leakage: %s, %s leakage %.4f mW in standard cells, %.4f mW in all" $stage $corner $cells $total]
    }
}

set setup_before [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_before [sta::worst_slack_scene [sta::find_scene ff] min]
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
report_corners leakage {ss ff}
report_cells leakage
report_leakage before

# Find the flavour twins of each SLVT master
# A twin must have the same outline and the same pins, so that a swap leaves every wire in place.
set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twins $name] || ![regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} continue
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    set flavours [list SL $master]
    foreach flavour [lrange $leakage_flavours 1 end] {
        set twin [$db findMaster $stem$flavour]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
                || [lsort [lmap term [$twin getMTerms] { $term getName }]] ne $pins} break
        lappend flavours $flavour $twin
    }
    dict set twins $name $flavours
}

# Collect the SLVT cells that may change
# Cells that drive a clock are left alone: the clock tree and the port registers' leaves, which the ECO stage tuned
# by flavour, set the skew that the port budgets count on. Registers may change, since a flavour moves their clock
# pin's load by about 3%.
set candidates {}
set clock_cells 0
set fixed_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst isDoNotTouch] || [dict size [dict get $twins $name]] < 2} {
        incr fixed_cells
        continue
    }
    set cell [get_cells [$inst getName]]
    set clocked 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]] > 0} {
            set clocked 1
            break
        }
    }
    if {$clocked} {
        incr clock_cells
        continue
    }
    dict set candidates [get_full_name $cell] [list $inst $cell [dict get $twins $name] 0]
}
puts [format "leakage: %d SLVT cells may change, %d on the clock network and %d without a twin left alone" \
    [dict size $candidates] $clock_cells $fixed_cells]

# Worst setup slack through a cell, in ps
# A cell on no timed path gets a slack of 1 us, so it comes first.
proc cell_slack {cell} {
    set worst 1e6
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Swap a candidate to the flavour at a level of the list
proc set_level {name level} {
    global candidates
    lassign [dict get $candidates $name] inst cell flavours
    $inst swapMaster [lindex $flavours [expr {2 * $level + 1}]]
    dict set candidates $name [list $inst $cell $flavours $level]
}

# Swap back cells on every path under the margin, until none is left
# Setup paths at the slow corner and hold paths at the fast corner that fall under their floor are read, one path for
# each endpoint. On a setup path, the cells of this batch go back one flavour; where the path holds none, those of
# this step's earlier batches do, and where it holds none of these either, every swapped cell on it. A path can fall
# under the margin by an earlier swap, once a later one has changed the slews and loads around it. On a hold path
# only its register goes back. Returns the count of cells swapped back.
proc settle {batch level} {
    global candidates leakage_setup_margin hold_floor leakage_rounds
    set returned 0
    for {set round 1} {$round <= $leakage_rounds} {incr round} {
        set back {}
        set setup_paths [find_timing_paths -path_delay max -scenes ss -slack_max $leakage_setup_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $setup_paths {
            set classes {{} {} {}}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [get_full_name [get_property $pin instance]]
                if {![dict exists $candidates $name]} continue
                set current [lindex [dict get $candidates $name] 3]
                if {$current == 0} continue
                set class [expr {[dict exists $batch $name] ? 0 : ($current == $level ? 1 : 2)}]
                lset classes $class [concat [lindex $classes $class] [list $name]]
            }
            foreach class $classes {
                if {[llength $class] > 0} {
                    lappend back {*}$class
                    break
                }
            }
        }
        set hold_paths [find_timing_paths -path_delay min -scenes ff -slack_max [expr {$hold_floor - 0.01}] \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $hold_paths {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_property $pin instance]]
            if {[dict exists $candidates $name] && [lindex [dict get $candidates $name] 3] > 0} { lappend back $name }
        }
        set back [lsort -unique $back]
        if {[llength $back] == 0} {
            if {[llength $setup_paths] + [llength $hold_paths] > 0} {
                puts "leakage: [llength $setup_paths] setup and [llength $hold_paths] hold paths under the margin\
                    hold no swapped cell"
            }
            break
        }
        foreach name $back {
            set_level $name [expr {[lindex [dict get $candidates $name] 3] - 1}]
            dict unset batch $name
        }
        incr returned [llength $back]
    }
    return $returned
}

# Raise the cells by one flavour at a time, in batches from the most slack down
# Slack is read again before each batch, since the batch before has taken some. A cell is tried once in each step.
set hold_floor [expr {min(1e12 * $hold_before, $hold_margin)}]
set start [clock seconds]
for {set level 1} {$level < [llength $leakage_flavours]} {incr level} {
    set flavour [lindex $leakage_flavours $level]
    set guard [dict get $leakage_guards $flavour]
    set tried {}
    set batch 0
    while 1 {
        set ranked {}
        dict for {name entry} $candidates {
            lassign $entry inst cell flavours current
            if {$current != $level - 1 || [dict size $flavours] <= $level || [dict exists $tried $name]} continue
            set slack [cell_slack $cell]
            if {$slack >= $leakage_setup_margin + $guard} { lappend ranked [list $name $slack] }
        }
        if {[llength $ranked] == 0} break
        set ranked [lsort -real -decreasing -index 1 $ranked]
        set batch_cells [lrange $ranked 0 [expr {$leakage_batch - 1}]]
        set raised {}
        foreach entry $batch_cells {
            set_level [lindex $entry 0] $level
            dict set tried [lindex $entry 0] 1
            dict set raised [lindex $entry 0] 1
        }
        incr batch
        set returned [settle $raised $level]
        puts [format "leakage: %s batch %d, %d cells with %.1f ps of slack and more, %d swapped back, setup %.1f ps" \
            $flavour $batch [llength $batch_cells] [lindex $batch_cells end 1] $returned \
            [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]]
    }
    set kept 0
    dict for {name entry} $candidates { if {[lindex $entry 3] >= $level} { incr kept } }
    puts "leakage: $kept cells at $flavour or slower after $batch batches"
}
puts "leakage: swaps settled in [expr {[clock seconds] - $start}] s"

# Swap back the drivers of nets that now break a slew limit
# A slower flavour drives its net with a longer edge. Where that breaks the limit at a load, the net's driver goes
# back one flavour, round by round, until no more limits are broken than before the swaps.
proc slew_violators {} {
    sta::with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
for {set round 1} {$round <= $leakage_rounds} {incr round} {
    if {[sta::max_slew_violation_count] <= [lindex $limits_before 0]} break
    set back {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_full_name [get_property $driver instance]]
            if {[dict exists $candidates $inst] && [lindex [dict get $candidates $inst] 3] > 0} { lappend back $inst }
        }
    }
    set back [lsort -unique $back]
    if {[llength $back] == 0} break
    foreach name $back { set_level $name [expr {[lindex [dict get $candidates $name] 3] - 1}] }
    puts "leakage: slew round $round, [llength $back] drivers swapped back, [sta::max_slew_violation_count] slew violations"
}

# Count the flavours and compare the slack with the start
set moved {}
dict for {name entry} $candidates {
    dict incr moved [lindex $leakage_flavours [lindex $entry 3]]
}
puts "leakage: candidates by flavour now [lsort -stride 2 $moved]"
set setup_after [sta::worst_slack_scene [sta::find_scene ss] max]
set hold_after [sta::worst_slack_scene [sta::find_scene ff] min]
puts [format "leakage: ss setup worst %.1f ps before, %.1f ps after; ff hold worst %.1f ps before, %.1f ps after" \
    [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
if {$setup_after < min($setup_before, $leakage_setup_margin * 1e-12) - 1e-14} {
    puts "leakage: setup at ss fell under the margin"
    exit 1
}
if {$hold_after < $hold_floor * 1e-12 - 1e-14} {
    puts "leakage: hold at ff fell under its worst before the swaps"
    exit 1
}
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
puts "leakage: slew, capacitance and fanout violations $limits_before before, $limits_after after"
foreach before $limits_before after $limits_after {
    if {$after > $before} {
        puts "leakage: the swaps broke a slew, capacitance or fanout limit"
        exit 1
    }
}
report_leakage after

# Save the final design before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/reports/final.spef
read_spef $build_dir/reports/final.spef
report_clock_skew -digits 1
report_clock_latency -digits 1
report_corners final {ss ff}
report_cells final
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -scenes ss -digits 1
