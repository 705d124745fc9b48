# Synthesis of svh_top and its derivative
lassign $argv file_list sdc_file netlist report_dir lanes threads equivalence_dir top
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# Read the slow corner in LVT, RVT and SLVT, macros last
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Bar flops without a scan twin and scan flops, which the flow puts in after the floorplan
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the RTL
set sources {}
set list_dir [file dirname [file normalize $file_list]]
foreach line [split [read [open $file_list]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file pathtype $line] ne "absolute"} { set line [file join $list_dir $line] }
    lappend sources $line
}
read_slang -top $top -G LANES=$lanes {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the inner stages and the clock-gate hints for the equivalence check
synthesize -stages $equivalence_dir/hints
write_netlist $netlist
write_hints $equivalence_dir/hints
report_design_area
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 5 > $report_dir/synth_timing.rpt
report_wns
report_tns
