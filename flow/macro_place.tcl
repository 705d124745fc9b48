# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc snap {value step} { expr {round($value / $step) * $step} }

# Find the macros by master, and each bank's lane, slot and bank from its name
set banks {}
set statistics {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeregfile_128x64"} {
        if {![regexp {g_lane\[(\d+)\]\.u_lane\.g_slot\[(\d+)\]\.u_slot\.g_bank\[(\d+)\]} $name -> lane slot bank]} {
            error "macro_place: no lane, slot and bank in $name"
        }
        lappend banks [list $lane $slot $bank $inst]
    } elseif {$master eq "fakeram_256x128"} {
        if {![regexp {u_stats\.u_ram_(\d)\.} $name -> index]} {
            error "macro_place: no statistics memory index in $name"
        }
        lappend statistics [list $index $inst]
    }
}
if {[llength $banks] != 8 * $lanes || [llength $statistics] != 2} {
    error "macro_place: found [llength $banks] tile banks and [llength $statistics] statistics memories"
}

# Place the tile banks in one row under the north edge
# The row has four columns a lane, lane 0 in its west half and lane 1 in its east half, two per slot. A column
# holds one bank row (bank bit 1) as a mirrored pair, pins facing the channel between them, and neighbouring
# columns stand back to back so that no thin row is left between them. The row spans the core from the west
# offset of the level's settings to the east edge.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pin_box [lindex [[lindex [[$bank_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set bank_pin_width [expr {double([$pin_box getDX]) / $dbu}]
set columns [expr {4 * $lanes}]
set row_x [expr {$core_x + $bank_row_west}]
set row_width [expr {$core_width - $bank_row_west}]
set column_pitch [expr {$row_width / double($columns)}]
set channel_width [expr {$column_pitch - 2 * $bank_width}]
set bank_y [snap [expr {$core_y + $core_height - $bank_top_gap - $bank_height}] $row_height]
set middle [expr {$row_x + $row_width / 2.0}]
set half_columns [expr {$columns / 2}]

# Round column edges away from the lane boundary, so that each lane's banks stay in its own half
proc column_edge {value lane} {
    set sites [expr {($value - $::core_x) / $::site_width}]
    set sites [expr {$lane == 0 ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
    return [expr {$::core_x + $sites * $::site_width}]
}
foreach entry $banks {
    lassign $entry lane slot bank inst
    set column [expr {($lane * 2 + $slot) * 2 + ($bank >> 1)}]
    if {($bank & 1) == 0} {
        set x [column_edge [expr {$middle + ($column - $half_columns) * $column_pitch}] $lane]
        set orientation MY
    } else {
        set x [expr {[column_edge [expr {$middle + ($column + 1 - $half_columns) * $column_pitch}] $lane] - $bank_width}]
        set orientation R0
    }

    # Move the bank towards its channel until its pins take the phase of the routing tracks
    set pin_centre [expr {$orientation eq "MY" ? $x + $bank_width - $bank_pin_width / 2.0 : $x + $bank_pin_width / 2.0}]
    set phase_dbu [expr {round($bank_pin_period * $dbu)}]
    set shift_dbu [expr {(round(($bank_pin_phase - $pin_centre) * $dbu) % $phase_dbu + $phase_dbu) % $phase_dbu}]
    if {$orientation eq "R0" && $shift_dbu > 0} { set shift_dbu [expr {$shift_dbu - $phase_dbu}] }
    set x [expr {$x + double($shift_dbu) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
# Open back-to-back banks that the move left a sliver apart
# The phases leave such a pair 8 nm apart, under the spacing of their obstructions, so the east bank moves on by
# one period.
set placed {}
foreach entry $banks { lappend placed [lindex $entry 3] }
set placed [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $placed]
foreach west [lrange $placed 0 end-1] east [lrange $placed 1 end] {
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$gap > 0 && $gap < $bank_min_gap} {
        lassign [$east getLocation] east_x east_y
        $east setPlacementStatus PLACED
        $east setLocation [expr {$east_x + round($bank_pin_period * $dbu)}] $east_y
        $east setPlacementStatus FIRM
    }
}
puts [format "macro_place: bank columns %.3f um apart, channels %.3f um" $column_pitch $channel_width]

# Place the statistics memories upright at the south edge
# They face each other across a gap that holds the statistics unit and the solver, centred on the lane boundary
# or where the level's settings put them. They stand a little above the core's edge, so that their M4 pins lie
# on the M4 tracks and the router can reach them.
set memory_master [[ord::get_db] findMaster fakeram_256x128]
set memory_width [expr {double([$memory_master getWidth]) / $dbu}]
if {$statistics_centre ne ""} { set middle [expr {$core_x + $statistics_centre}] }
foreach entry $statistics {
    lassign $entry index inst
    if {$index == 0} {
        set x [expr {$middle - $statistics_gap / 2.0 - $memory_width}]
        set orientation MY
    } else {
        set x [expr {$middle + $statistics_gap / 2.0}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [expr {$core_y + $statistics_lift}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
