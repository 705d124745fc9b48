# Layout settings of svh_top

set design svh_top
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Kit files
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
set core_utilization 0.66
set core_aspect 1.6
set core_margin 1.08
set bank_top_gap 4.32
set bank_pin_halo 1.0
set statistics_gap 20.0
set tap_distance 25
set tap_row_halo 0.5

# Pins by prefix and edge
set pin_edges {
    cmd_   top
    fill_  top
    out_   right
    ring_  left
    core_  bottom
    scan_  bottom
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.2
set m8_pitch 10.8

# Space the cuts of every supply via array 114 nm apart, because the generator's default pitch breaks the
# V6 and V8 spacing rules.
set via_cut_pitch 0.114

# Scan
set scan_chains {core_clk 15 ring_clk 1}
set reset_ports {core_rst_n ring_rst_n}

# Routing
# Signals stay within M1 to M7. M1 carries the rails and the cells' pins, so routes start on M2.
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.72

# Read the kit's views
proc read_kit {} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}
