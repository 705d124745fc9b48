# Hand-off views of svh_top

source [file dirname [info script]]/settings.tcl

# Read the routed design at one corner
# A session holds one corner, so each timing model gets its own corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb

# Read the constraints without the input drivers
# The model would count the driving cell into every arc from a port.
set views $build_dir/views
set source [open $::env(FLOW_SDC)]
set constraints [regsub -all -line {^set_driving_cell.*$} [read $source] ""]
close $source
set model_sdc $views/model_$corner.sdc
set target [open $model_sdc w]
puts $target $constraints
close $target
set ::clock_tree_built 1
read_sdc $model_sdc

# Extract the routed wires
extract_parasitics -ext_model_file $rc_rules
set spef [expr {$corner eq "SS" ? "$views/$design.spef" : "$views/parasitics_$corner.spef"}]
write_spef $spef
read_spef $spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract and the constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc $views/$design.sdc
    puts "views: wrote $views/$design.lef, $views/$design.spef and $views/$design.sdc"
} else {
    file delete $spef
}
file delete $model_sdc
