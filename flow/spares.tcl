# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_bin * $dbu)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_bin * $dbu)))}]

# Unit of an instance: the first level of its name below the level's wrapper, or two where the first is a
# generate block
proc spare_unit {name} {
    set name [string map {\\ {}} $name]
    if {$::wrapper_instance ne "" && [string first $::wrapper_instance. $name] == 0} {
        set name [string range $name [string length $::wrapper_instance.] end]
    }
    if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# Collect the standard cells by bin and by unit
set cells {}
set bins {}
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set column [expr {min($columns - 1, int(($x - $core_left) / $spare_bin))}]
    set row [expr {min($rows - 1, int(($y - $core_bottom) / $spare_bin))}]
    set bin [expr {$row * $columns + $column}]
    set unit [spare_unit [$inst getName]]
    if {$unit ne ""} { dict lappend unit_cells $unit [llength $cells] }
    lappend cells [list $x $y]
    dict lappend bins $bin [list $x $y]
}
puts "spares: [llength $cells] standard cells in [dict size $bins] bins, [dict size $unit_cells] units by name"

# Weigh each bin at its centroid by its cell count
set points {}
dict for {bin members} $bins {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {pow($count, $spare_density_power)}]]
}

# Seed the groups by farthest point from the heaviest bin
set centres [list [lrange [lindex [lsort -real -decreasing -index 2 $points] 0] 0 1]]
set nearest [lmap point $points { expr {1e18} }]
while {[llength $centres] < $spare_groups} {
    lassign [lindex $centres end] centre_x centre_y
    set best -1
    set best_score -1.0
    set index 0
    foreach point $points {
        lassign $point x y weight
        set distance [expr {min([lindex $nearest $index], ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2)}]
        lset nearest $index $distance
        if {$distance * $weight > $best_score} {
            set best_score [expr {$distance * $weight}]
            set best $index
        }
        incr index
    }
    lappend centres [lrange [lindex $points $best] 0 1]
}

# Move each group to the weighted mean of its bins
proc nearest_centre {x y centres} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

for {set round 0} {$round < 30} {incr round} {
    set sums [lmap centre $centres { list 0.0 0.0 0.0 }]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest_centre $x $y $centres] 0]
        lassign [lindex $sums $index] sum_x sum_y sum_weight
        lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
    }
    set moved 0.0
    set index 0
    foreach sum $sums {
        lassign $sum sum_x sum_y sum_weight
        if {$sum_weight > 0} {
            lassign [lindex $centres $index] old_x old_y
            set new [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
            set moved [expr {max($moved, hypot([lindex $new 0] - $old_x, [lindex $new 1] - $old_y))}]
            lset centres $index $new
        }
        incr index
    }
    if {$moved < 0.1} break
}

# Pull groups toward the logic left beyond the reach
# The weighted mean serves dense logic well but can leave a thin strip between macros out of reach. Every round
# raises the weight of the bins that are still beyond a bin's width inside the reach and moves the groups to the
# new weighted means. The placement with the nearest farthest bin is kept.
set target [expr {$spare_reach - $spare_bin}]
set boosts [lmap point $points { expr {1.0} }]
set best_worst 1e18
for {set round 0} {$round < 80} {incr round} {
    set sums [lmap centre $centres { list 0.0 0.0 0.0 }]
    set worst_distance 0.0
    set position 0
    foreach point $points {
        lassign $point x y weight
        lassign [nearest_centre $x $y $centres] index distance
        set distance [expr {sqrt($distance)}]
        set worst_distance [expr {max($worst_distance, $distance)}]
        if {$distance > $target} { lset boosts $position [expr {[lindex $boosts $position] * 1.5}] }
        set weight [expr {$weight * [lindex $boosts $position]}]
        lassign [lindex $sums $index] sum_x sum_y sum_weight
        lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
        incr position
    }
    if {$worst_distance < $best_worst} {
        set best_worst $worst_distance
        set best_centres $centres
    }
    if {$worst_distance <= $target} break
    set index 0
    foreach sum $sums {
        lassign $sum sum_x sum_y sum_weight
        if {$sum_weight > 0} { lset centres $index [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]] }
        incr index
    }
}
set centres $best_centres
puts [format "spares: %d rounds toward uncovered logic, farthest bin %.1f um from a group" $round $best_worst]

# Put each group on the bin centroid nearest to it, so that it lands among logic rather than on a macro
set centres [lmap centre $centres {
    set best {}
    set best_distance 1e18
    foreach point $points {
        set distance [expr {([lindex $point 0] - [lindex $centre 0]) ** 2 + ([lindex $point 1] - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lrange $point 0 1]
        }
    }
    set best
}]

# Measure the distance from every cell to its nearest group
set served [lmap centre $centres { expr {0} }]
set cell_distance [lmap cell $cells {
    lassign [nearest_centre [lindex $cell 0] [lindex $cell 1] $centres] index distance
    lset served $index [expr {[lindex $served $index] + 1}]
    expr {sqrt($distance)}
}]
set served [lsort -integer $served]
puts "spares: cells served by a group, fewest [lindex $served 0], median [lindex $served [expr {$spare_groups / 2}]],\
    most [lindex $served end]"
set worst 0.0
set failed {}
foreach unit [lsort [dict keys $unit_cells]] {
    set unit_worst 0.0
    foreach index [dict get $unit_cells $unit] {
        set unit_worst [expr {max($unit_worst, [lindex $cell_distance $index])}]
    }
    puts [format "spares: %-16s %6d named cells, nearest group at most %5.1f um" $unit \
        [llength [dict get $unit_cells $unit]] $unit_worst]
    if {$unit_worst > $spare_reach} { lappend failed $unit }
}
set worst [tcl::mathfunc::max {*}$cell_distance]
puts [format "spares: any standard cell, nearest group at most %.1f um" $worst]
if {[llength $failed] > 0} {
    error "spares: [join $failed {, }] farther than $spare_reach um from every group"
}

# Create the groups in short rows around their centres
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster ${spare_tie_cell}_ASAP7_75t_$spare_flavour]
set created 0
set group 0
foreach centre $centres {
    set members {}
    foreach {kind cell count} $spare_mix {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} { error "spares: no kit cell ${cell}_ASAP7_75t_$spare_flavour" }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master spare_g${group}_${kind}_$copy]
            lappend members $inst
        }
    }

    # Tie every input low and lock the group
    set pins {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set tie_index [llength $ties]
        set tie [odb::dbInst_create $block $tie_master spare_g${group}_tielo_$tie_index]
        set net [odb::dbNet_create $block spare_g${group}_low_$tie_index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend ties $tie
    }
    # Lock the flop and the clock gate as well. The tree builder stops only on a dont_touch register that it has
    # to clock, and their clock pins are tied.
    foreach inst [concat $members $ties] { $inst setDoNotTouch 1 }
    foreach tie $ties { [[$tie findITerm L] getNet] setDoNotTouch 1 }

    # Lay the cells out in three rows about the centre, for the legalizer to settle
    set all [concat $ties $members]
    set width 0
    foreach inst $all { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {$width / 3 + $site_width}]
    lassign $centre centre_x centre_y
    set left [expr {int($centre_x * $dbu - $row_width / 2)}]
    set x $left
    set y [expr {int($centre_y * $dbu - $row_height)}]
    foreach inst $all {
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$x - $left > $row_width} {
            set x $left
            incr y $row_height
        }
    }
    incr created [llength $all]
    incr group
}
puts "spares: $created cells in $group groups"
