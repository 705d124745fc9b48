# Supply pins and signal nets of a routed database

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Count supply pins of cells and macros on no net
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open_supply [$inst getName]/[[$iterm getMTerm] getName] }
    }
}

# Count signal nets of two or more pins that have no routed wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

puts "connectivity: [llength $open_supply] supply pins on no net, [llength $unrouted] signal nets without wires"
foreach name [lrange $open_supply 0 9] { puts "connectivity: open supply pin $name" }
foreach name [lrange $unrouted 0 9] { puts "connectivity: unrouted net $name" }
if {[llength $open_supply] > 0 || [llength $unrouted] > 0} {
    puts "connectivity: FAIL"
    exit 1
}
puts "connectivity: PASS"
