# Timing and netlist of the metal-only fix of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the spliced layout at both corners
read_kit_corners
read_def $build_dir/final.def
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Save the final design
write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/reports/final.spef
read_spef $build_dir/reports/final.spef
report_corners final {ss ff}
report_cells final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst paths through the patch at both corners
set patch [get_nets revision_*]
foreach scene {ss ff} {
    foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -through $patch -path_delay $side -scenes $scene]
        puts [format "fix: %s %s worst through the patch %.1f ps" $scene $check \
            [get_property [lindex $paths 0] slack]]
    }
}
report_checks -through $patch -path_delay max -scenes ss -digits 1 -fields {cap slew fanout}
report_checks -through $patch -path_delay min -scenes ff -digits 1
foreach scene {ss ff} {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1
}
