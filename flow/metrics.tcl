# Stage reports of svh_top

# Report setup and hold slack at each corner, or at the corners named
proc report_corners {stage {names {}}} {
    foreach scene [sta::scenes] {
        if {[llength $names] > 0 && [$scene name] ni $names} continue
        foreach {check side} {setup max hold min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            puts [format "%s: %s %s worst %.1f ps, tns %.1f ps" $stage [$scene name] $check $worst $total]
        }
    }
}

# Count the cells by threshold voltage, with taps, fillers and macros left out
proc report_cells {stage} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} continue
        dict incr counts $flavor
        incr total
    }
    set share [expr {double([dict get $counts SL]) / $total}]
    puts [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $stage $total [expr {100 * $share}] \
        [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]
    if {$share > $::slvt_limit} {
        puts [format "%s: SLVT share %.1f%% is over the limit of %.0f%%" $stage [expr {100 * $share}] \
            [expr {100 * $::slvt_limit}]]
    }
    return $share
}

# Count the markers in the router's DRC report
proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
