# Hand-off views of svh_top

source [file dirname [info script]]/settings.tcl

# Read the routed design at one corner
# A session holds one corner, so each timing model gets its own corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb

# Extract the routed wires
# The kit has one set of extraction rules, so the parasitics of the functional session at SS are the view.
set views $build_dir/views
set scratch $build_dir/views_scratch
file mkdir $scratch
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set main_session [expr {$mode eq "func" && $corner eq "SS"}]
set spef [expr {$main_session ? "$views/$design.spef" : "$scratch/$name.spef"}]
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

# Split the mode's constraints into the input drivers and the rest
# The model is written without the drivers, because it would count the driving cell into every arc from a port.
set source [open [dict get [list func $::env(FLOW_SDC) shift $shift_sdc capture $capture_sdc] $mode]]
set drivers {}
set constraints {}
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} { lappend drivers $line } else { lappend constraints $line }
}
close $source
set model_sdc $scratch/$name.model.sdc
set target [open $model_sdc w]
puts $target [join $constraints \n]
close $target

# Read the constraints on the extracted wires
# The reference register of the port delays is chosen as they are read. The parasitics are read again, since
# the timer takes a load set after them wrongly until then.
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $spef

# Record the mean clock arrival at the registers
# The port budgets count from it, so the chip's clock tree and the view check need it at every corner.
set arrivals [open $views/${name}_clocks.csv w]
puts $arrivals "clock,mean_arrival_ps"
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    puts $arrivals [format "%s,%.2f" $clock_name [mean_clock_arrival $clock_name]]
}
close $arrivals

# Write the timing model
write_timing_model -library_name $name $views/$name.lib
puts "views: wrote $views/$name.lib"

# Write the block's shapes as an abstract once
if {$main_session} {
    write_abstract_lef $scratch/abstract.lef
    puts "views: wrote $scratch/abstract.lef"
}

# Write the mode's constraints once, with the drivers
if {$corner eq "SS"} {
    set driver_sdc $scratch/$name.drivers.sdc
    set target [open $driver_sdc w]
    puts $target [join $drivers \n]
    close $target
    read_sdc $driver_sdc
    write_sdc $views/${design}_$mode.sdc
    file delete $driver_sdc
    puts "views: wrote $views/${design}_$mode.sdc"
}

if {!$main_session} { file delete $spef }
file delete $model_sdc
