# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 columns
# Each bank column gets three M9 pairs, one over each bank and one centred on the channel between them, so
# every channel has its own straps and every bank reaches both nets. They are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The columns repeat from the bank row's west edge across the whole core.
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set strap_origin [expr {fmod($row_x - $core_x, $column_pitch)}]
foreach centre [list [expr {$bank_width / 2.0}] [expr {$column_pitch / 2.0}] [expr {$column_pitch - $bank_width / 2.0}]] {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $column_pitch \
        -offset [expr {$strap_origin + $centre - $strap_pair / 2.0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $via_max_cuts

# M5 columns and M8 rows over the macros
# M8 runs parallel to the rails, and a strap over rows would cut off every rail of the other net beneath
# it from M9. M8 therefore stays over the macros. Narrow M5 columns cross every M4 supply pin of a macro and
# carry it to M8 through stacks of many cuts each, so no macro depends on a few single cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} \
    -orient {R0 MY} -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch \
    -offset $macro_m5_offset
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch \
    -offset [expr {$m8_pitch / 2.0 - $strap_pair / 2.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $via_cut_pitch -max_rows $via_max_cuts
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $via_cut_pitch

pdngen
