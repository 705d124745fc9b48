# Floorplan of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl

# Read the kit, netlist and constraints
read_kit
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use_cells

# Size the core from the synthesized area, every flop counted as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size rows and sites for the aspect ratio
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {2 * round(sqrt($core_area / $core_aspect) / $row_height / 2)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# Take the frozen outline where one is given
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
}
puts [format "floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2, core %d rows x %d sites" \
    $cell_area $macro_area $rows $sites]

# Make the die, rows and tracks
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Report the outline
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Place macros and pins
source [file dirname [info script]]/macro_place.tcl
source [file dirname [info script]]/pin_place.tcl

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank_pin_halo -halo_width_y $tap_row_halo

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Swap flops for scan flops
scan_swap $reset_ports

# Save the floorplan
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
