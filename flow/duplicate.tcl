# Register duplication of svh_top

# Sink pins of a net and their places in um
proc net_sinks {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $sinks
}

proc sink_box {sinks} {
    set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc sink_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Split sinks into two groups by 2-means, starting from the two ends of the longer side
# Sinks that stand on one spot give empty groups, so they are cut in halves of equal count instead.
proc split_sinks {sinks} {
    lassign [sink_box $sinks] left bottom right top
    set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
    set ordered [lsort -real -index $axis $sinks]
    set centres [list [lrange [lindex $ordered 0] 1 2] [lrange [lindex $ordered end] 1 2]]
    set groups {}
    for {set round 0} {$round < 20} {incr round} {
        set first_group {}
        set second_group {}
        foreach sink $sinks {
            lassign $sink iterm x y
            lassign [lindex $centres 0] first_x first_y
            lassign [lindex $centres 1] second_x second_y
            if {($x - $second_x) ** 2 + ($y - $second_y) ** 2 < ($x - $first_x) ** 2 + ($y - $first_y) ** 2} {
                lappend second_group $sink
            } else {
                lappend first_group $sink
            }
        }
        if {[llength $first_group] == 0 || [llength $second_group] == 0} {
            set half [expr {[llength $ordered] / 2}]
            return [list [lrange $ordered 0 $half-1] [lrange $ordered $half end]]
        }
        if {[list $first_group $second_group] eq $groups} break
        set groups [list $first_group $second_group]
        set centres [lmap group $groups { sink_centre $group }]
    }
    return $groups
}

# Worst setup slack over pins of instances
proc pin_slack {insts pins} {
    set worst ""
    foreach inst $insts {
        foreach pin $pins {
            set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
            if {![string is double -strict $slack]} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc slack_text {slack} {
    if {$slack eq "" || abs($slack) > 1e6} { return "" }
    return [format %.1f $slack]
}

# Time the first placement
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find scan flops with a large or wide load on a path that fails or nearly fails
# Flops that take their D from another clock's register are synchronizer stages and are never copied.
set candidates {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set sinks [net_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [sink_box $sinks] left bottom right top
    set span [expr {$right - $left + $top - $bottom}]
    if {[llength $sinks] > $duplicate_min_fanout} {
        set reason fanout
    } elseif {$span > $duplicate_min_span} {
        set reason span
    } else {
        continue
    }
    set slack [pin_slack [list $inst] QN]
    if {$slack eq "" || $slack >= $duplicate_slack_margin} continue
    set driver [logic_source [[$inst findITerm D] getNet]]
    if {[lindex $driver 0] eq "register" && [clock_root [lindex $driver 1]] ne [clock_root $inst]} continue
    set worst [pin_slack [list $inst] {D QN}]
    lappend candidates [list $slack [$inst getName] $inst $reason $span $sinks $worst]
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 $duplicate_max_registers-1]
puts "duplicate: [llength $candidates] registers chosen, slack under $duplicate_slack_margin ps with over\
    $duplicate_min_fanout sinks or a span over $duplicate_min_span um"

# Copy each register with its inputs
set records {}
foreach candidate $candidates {
    lassign $candidate slack name inst reason span sinks worst
    set net [[$inst findITerm QN] getNet]
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_dup1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block [$net getName]_dup1]
    [$clone findITerm QN] connect $clone_net

    # Hand the loads farther from the original to the copy
    lassign [$inst getLocation] x y
    set distances {}
    set groups [split_sinks $sinks]
    foreach group $groups {
        lassign [sink_centre $group] centre_x centre_y
        lappend distances [expr {abs($centre_x - double($x) / $dbu) + abs($centre_y - double($y) / $dbu)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0]}]
    foreach sink [lindex $groups $far] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
    }

    # Place the copy at the centre of its loads
    lassign [sink_centre [lindex $groups $far]] centre_x centre_y
    set master [$inst getMaster]
    $clone setOrient R0
    $clone setLocation [expr {round($centre_x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($centre_y * $dbu - [$master getHeight] / 2.0)}]
    $clone setPlacementStatus PLACED
    lappend records [list $name $inst $clone $reason [llength $sinks] $span $slack $worst]
}

# Time the copies and take back those that made their pair worse
# A copy that takes loads far from the register's driver lengthens the path into D, so its loads go back to the
# register and the copy is removed.
estimate_parasitics -placement
set kept {}
foreach record $records {
    lassign $record name inst clone reason fanout span slack worst
    set after [pin_slack [list $inst $clone] {D QN}]
    if {$after eq "" || $worst eq "" || $after >= $worst - 1.0} {
        lappend kept $record
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set clone_net [[$clone findITerm QN] getNet]
    foreach iterm [$clone_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    puts "duplicate: [string map {\\ ""} $name] copy taken back, slack at D and QN [slack_text $worst] to\
        [slack_text $after] ps"
}
puts "duplicate: [llength $kept] of [llength $records] copies kept"
set records $kept

# Write the list
estimate_parasitics -placement
file mkdir $build_dir/reports
set csv [open $build_dir/reports/duplication.csv w]
puts $csv [join {register clone reason fanout_before fanout_register fanout_clone span_um output_slack_before_ps
    output_slack_after_ps slack_before_ps slack_after_ps} ,]
foreach record $records {
    lassign $record name inst clone reason fanout span slack worst
    set pair [list $inst $clone]
    set fanout_register [llength [net_sinks [[$inst findITerm QN] getNet]]]
    set fanout_clone [llength [net_sinks [[$clone findITerm QN] getNet]]]
    set row [list [string map {\\ ""} $name] [string map {\\ ""} [$clone getName]] $reason $fanout $fanout_register \
        $fanout_clone [format %.1f $span] [slack_text $slack] [slack_text [pin_slack $pair QN]] [slack_text $worst] \
        [slack_text [pin_slack $pair {D QN}]]]
    puts $csv [join $row ,]
    puts "duplicate: [lindex $row 0] ($reason), fan-out $fanout to $fanout_register and $fanout_clone,\
        slack at QN [lindex $row 7] to [lindex $row 8] ps, at D and QN [lindex $row 9] to [lindex $row 10] ps"
}
close $csv
