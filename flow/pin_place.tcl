# Pin placement

# Place the pins of a level whose pins are not frozen yet by interface and edge
# The north streams stay above the bank row, between its outer banks. The level's pin table is then written
# from its first complete layout.
if {$pin_table eq ""} {
    set bank_left [expr {$row_x + $bank_width}]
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
    puts "pin_place: [llength [get_ports *]] pins placed by edge, no pin table"
    return
}

# Pins are frozen from release 1.1 on. Each one is placed from the committed pin table, with the centre, layer and
# size that it has in that release's layout, so a chip that has placed its connections never places them again.
set pin_file [open $pin_table]
set placed {}
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || [string match "pin,*" $line] || $line eq ""} continue
    lassign [split $line ,] pin direction edge layer x y width height

    # Check the table against the netlist
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
        error "pin_place: $pin of the pin table is not a port of $design"
    }
    set netlist_direction [string toupper [get_property $port direction]]
    if {$netlist_direction ne $direction} {
        error "pin_place: $pin is $netlist_direction in the netlist and $direction in the pin table"
    }

    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $pin
}
close $pin_file

# Fail on any port that the table leaves out
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $placed $name] < 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "pin_place: [llength $missing] ports have no row in the pin table, such as [lrange $missing 0 4]"
}
puts "pin_place: [llength $placed] pins placed from $pin_table"
