# Metal-only fix of svh_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/metrics.tcl

# Read the base layout
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply the patch table: spare inputs taken from their ties, spare outputs and moved gate inputs
set patch_nets {}
proc touch {net} {
    dict set ::patch_nets [$net getName] 1
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    touch $net
    return $net
}

proc patch_pin {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        puts "metal_fix: no pin $instance/$pin"
        exit 1
    }
    return [$inst findITerm $pin]
}

set table [open $::env(PATCH_TABLE)]
gets $table
set spares 0
set moves 0
while {[gets $table line] >= 0} {
    lassign [split $line ,] action instance pin name detail
    set iterm [patch_pin $instance $pin]
    set old [$iterm getNet]
    switch $action {
        input {
            # Cut only the spare input's tie
            if {$old eq "NULL" || ![string match "spare_g*_low_*" [$old getName]]} {
                puts "metal_fix: $instance/$pin is not tied"
                exit 1
            }
        }
        output {
            if {$old ne "NULL"} {
                puts "metal_fix: $instance/$pin already drives [$old getName]"
                exit 1
            }
            incr spares
        }
        move {
            if {$old eq "NULL" || [$old getName] ne $detail} {
                puts "metal_fix: $instance/$pin is not on $detail"
                exit 1
            }
            incr moves
        }
        default {
            puts "metal_fix: unknown action $action"
            exit 1
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect [patch_net $name]
}
close $table
puts "metal_fix: $spares spare cells connected, $moves gate inputs moved"
foreach name [lsort [dict keys $patch_nets]] { puts "metal_fix: patch net $name" }

# Write the patched layout with the patch nets unrouted
foreach name [dict keys $patch_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set out [open $build_dir/metal_fix_nets.txt w]
puts $out [join [lsort [dict keys $patch_nets]] \n]
close $out
write_def $build_dir/metal_fix_patched.def
write_verilog $build_dir/metal_fix_patched.v

# Hold every other net as special wiring, so that the router sees it only as an obstruction
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_fix: $held nets held with $shapes shapes, [dict size $patch_nets] nets to route"

# Route the patch nets on the signal layers of the fix, which the change's settings name
set fix_bottom_layer $::env(FIX_BOTTOM_LAYER)
set fix_top_layer $::env(FIX_TOP_LAYER)
set_routing_layers -signal $fix_bottom_layer-$fix_top_layer
global_route -congestion_report_file $build_dir/reports/metal_fix_congestion.rpt -verbose
detailed_route -output_drc $build_dir/reports/metal_fix_drc.rpt -bottom_routing_layer $fix_bottom_layer \
    -top_routing_layer $fix_top_layer -verbose 1
puts "route: [route_violations $build_dir/reports/metal_fix_drc.rpt] router violations"
write_def $build_dir/metal_fix_routed.def
