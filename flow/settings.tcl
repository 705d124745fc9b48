# Layout settings of svh_top

set design svh_top
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Kit files
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef]
# Kit libraries by corner
# One file is taken for each group and threshold voltage, since the kit links a second date of one fast library.
proc corner_libs {corner} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    lappend libs $::platform/lib/NLDM/fakeregfile_128x64.lib $::platform/lib/NLDM/fakeram_256x128.lib
    return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Lanes of the block, and the instance of the block inside a level's wrapper
set lanes 2
set wrapper_instance ""

# Floorplan
set core_utilization 0.66
set core_aspect 1.6
set core_margin 1.08
set bank_top_gap 4.32
set bank_pin_halo 1.0
# The bank row spans the core from this offset to the east edge, and the statistics memories stand on the lane
# boundary unless a centre is given, both in um from the core's west edge.
set bank_row_west 0.0
set statistics_centre ""
set statistics_gap 20.0
set statistics_lift 0.024
# Every bank is moved by less than 144 nm so that its pins stand at the same place against the M3 and M5
# tracks: centres 20 nm east of an M5 track and 13 nm west of an M3 track. At other places the router dropped
# vias onto the pins, too near the banks' M4 supply rails, and left spacing violations there.
set bank_pin_phase 0.032
set bank_pin_period 0.144
set bank_min_gap 0.1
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
# Pins frozen at release 1.1
set pin_table flow/pin_table.csv

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.2
set m8_pitch 10.8
# Back-to-back banks stand 152 nm apart. With a wider halo the grids of neighbouring banks overlapped, and the
# generator dropped every M4 to M8 via of VSS on two banks.
set macro_grid_halo 0.05

# Space the cuts of every supply via array 114 nm apart, because the generator's default pitch breaks the
# V6 and V8 spacing rules.
set via_cut_pitch 0.114
# At most four cuts across a strap, so that the M6 and M7 landings of each supply stack stay under the
# maximum width of 640 nm of those layers.
set via_max_cuts 4
set macro_m5_width 0.12
set macro_m5_spacing 0.072
set macro_m5_pitch 1.2
set macro_m5_offset 0.3

# Scan
set scan_chains {core_clk 15 ring_clk 1}
set reset_ports {core_rst_n ring_rst_n}

# Routing
# Signals stay within M1 to M7. M1 carries the rails and the cells' pins, so routes start on M2.
set min_routing_layer M2
set max_routing_layer M7
set global_route_adjustment 0.25
set filler_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
set rc_rules $platform/rcx_patterns.rules

# Placement
# The eight-input AO332 cells of the sample muxes crowd the bank channels, where the router then finds more
# nets than M2 tracks. Each keeps one free site on either side.
set place_density 0.72
set padded_cells {AO332x1_ASAP7_75t_R AO332x1_ASAP7_75t_L AO332x1_ASAP7_75t_SL}
set padding_sites 1

# Register duplication
# A flop is copied when its slack after the first placement is under the skew that the clock tree may still
# take from any path, and it drives more than 16 sinks or sinks spread so far that the wire loads it as much.
set duplicate_slack_margin 30
set duplicate_min_fanout 16
set duplicate_min_span 50
set duplicate_max_registers 64

# Spare cells
# Every group holds the same cells, given by kind, kit cell and count. The kit has no 2:1 multiplexer, so an AO22
# with one of the group's inverters on the select stands in for one. Groups are spread over the standard-cell
# logic, weighted by the cell count of each bin raised to the density power, and every named unit's cells must have
# a group within the reach. Each tie cell drives at most the tie fanout inputs of its group.
set spare_groups 48
set spare_mix {
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    and2 AND2x2 1
    or2 OR2x2 1
    inv INVx2 2
    buf BUFx4 1
    xor2 XOR2x1 1
    xnor2 XNOR2x1 1
    mux2 AO22x1 1
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    dff DFFHQNx2 1
    icg ICGx1 1
}
set spare_flavour L
set spare_tie_cell TIELOx1
set spare_tie_fanout 24
set spare_reach 22.0
set spare_bin 4.0
set spare_density_power 1.0

# Clock tree
# The tree is estimated on M5, whose resistance is less than half the platform's clock wire figure.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_max_skew 30
set clock_max_slew 55

# Memory clock gates
# A macro clock pin loads its gate with 25 fF, fifty times a flop's clock pin, so the gates in the memory wrappers
# are sized to the tree's middle buffer.
set memory_gate_cell ICGx4_ASAP7_75t_L

# Clock skew at the port registers
# Each port interface's registers are held within the target at the slow corner after routing, well inside the
# tree's skew bound, since port delays count from the registers' mean clock arrival. The leaves that clock them
# are tuned by swapping the flavour of their drivers, a few ps a step.
set port_interfaces {cmd_ fill_ out_ ring_}
set port_clock_target 20
set port_clock_swaps 40
set port_clock_leaves 6

# Timing repair
# The fan-out limit binds the flow's repairs only, so scan_en and the resets get buffer trees.
set setup_margin 5
# Detailed routing took 11 ps from the worst setup slack of global routing, so repair there aims higher.
set route_setup_margin 15
set eco_setup_margin 3
set eco_rounds 3
set hold_pad_buffer BUFx2_ASAP7_75t_R
set hold_pad_delay 20
set hold_margin 5
set shift_hold_margin 5
# The scan modes' constraints stand beside the functional ones, which for a level may be those of its copy
set shift_sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set capture_sdc [file join [file dirname $::env(FLOW_SDC)] capture.sdc]
set repair_max_fanout 32
set slvt_pattern *_ASAP7_75t_SL
set slvt_limit 0.35

# Leakage recovery
# SLVT cells off the clock network move to LVT, and on to RVT, where the slow corner's setup slack through them
# exceeds the margin by the guard of that step. Cells on any path that then falls under the margin go back. The
# margin is that of routing rather than the ECO stage's 3 ps, so that the swaps spend none of the slack that sign-off
# timing may need beyond the flow's.
set leakage_setup_margin 15
set leakage_flavours {SL L R}
set leakage_guards {L 10 R 20}
set leakage_batch 1000
set leakage_rounds 20

# Read the kit's views
proc read_kit {} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# Read the kit's views at the slow and fast corners, or at the corners named
# The SRAMs have a typical view alone, which serves every corner.
proc read_kit_corners {{corners {ss ff}}} {
    define_corners {*}$corners
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [dict get [list ss $::slow_libs ff $::fast_libs tt $::typical_libs] $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Settings of the level being built, over these
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
