# Timing report of a placed svh_top

source [file dirname [info script]]/settings.tcl
read_kit
read_db $::env(STAGE_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the slow corner in functional mode
puts "report: [file tail $::env(STAGE_DB)] at SS 0.63 V 100 C, functional mode, derated"
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
