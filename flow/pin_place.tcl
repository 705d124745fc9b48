# Pin placement of svh_top

# Keep each interface on its own edge
# The north streams stay above the bank row, between its outer banks.
set bank_left [expr {$core_x + $bank_width}]
set bank_right [expr {$core_x + $core_width - $bank_width}]
foreach {prefix edge} $pin_edges {
    set ports [get_ports $prefix*]
    if {[llength $ports] == 0} continue
    if {$edge eq "top"} {
        set_io_pin_constraint -pin_names $ports -region top:$bank_left-$bank_right
    } else {
        set_io_pin_constraint -pin_names $ports -region $edge:*
    }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
