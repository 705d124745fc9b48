# Scan insertion for svh_top

proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
        return SDFH$size$flavor
    }
    if {[regexp {^DFFLQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
        return SDFL$size$flavor
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_tie_low {net} {
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return NULL
}

# Follow a net back through buffers and inverters to the flop or port that drives it
proc logic_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            return [list register $inst]
        }
        set input [single_input $inst]
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Find the flops whose D pin a net reaches through buffers and inverters
proc register_loads {net domain} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $domain $inst]} {
            if {[[$load getMTerm] getName] eq "D"} { lappend found $inst }
        } elseif {[single_input $inst] ne "NULL"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[register_loads [$output getNet] $domain] }
            }
        }
    }
    return $found
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set net [[$gate findITerm CLK] getNet]
        } else {
            set input [single_input $gate]
            if {$input eq "NULL"} { return "" }
            set net [$input getNet]
        }
    }
    return ""
}

# Find the reset synchronizer flops, which stay out of the chains
# They are the flops whose D pin a reset pin reaches through buffers and inverters alone, and the flops that
# follow them in the same way.
proc reset_sync_flops {reset_ports} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne ""} { dict set flops $inst 1 }
    }
    set found {}
    foreach port $reset_ports {
        set net [[$block findBTerm $port] getNet]
        set stage [register_loads $net $flops]
        while {[llength $stage] > 0} {
            set next {}
            foreach inst $stage {
                if {[dict exists $found $inst]} continue
                dict set found $inst 1
                lappend next {*}[register_loads [[$inst findITerm QN] getNet] $flops]
            }
            set stage $next
        }
    }
    return [dict keys $found]
}

# Swap every flop that has a scan twin, and open the clock gates in shift
# Instances keep their names, so constraints and equivalence still find the registers.
proc scan_swap {reset_ports} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set excluded {}
    foreach inst [reset_sync_flops $reset_ports] {
        dict set excluded $inst 1
        puts "scan_swap: [$inst getName] left out as a reset synchronizer flop"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [dict exists $excluded $inst]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        set net [$test getNet]
        if {$net eq "NULL" || [is_tie_low $net]} {
            if {$net ne "NULL"} { $test disconnect }
            $test connect $scan_enable
            incr gates
        }
    }
    puts "scan_swap: $swapped flops swapped, test enable of $gates clock gates tied to scan_en"
}

# Order the units of one domain into chains by location
# The domain is cut into vertical strips of equal count, one a chain; each chain climbs the west half of its
# strip and comes back down the east half, so it starts and ends near the south pins.
proc scan_order {units count} {
    set units [lsort -real -index 0 $units]
    set total [llength $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $units $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -real -index 1 [lrange $strip 0 $half-1]]
        set down [lsort -real -decreasing -index 1 [lrange $strip $half end]]
        set flops {}
        foreach unit [concat $up $down] { lappend flops {*}[lindex $unit 2] }
        lappend chains $flops
    }
    return $chains
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Hand the chain's last flop to the scan output, through the port buffer where synthesis left one
proc drive_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set port [$bterm getNet]
    set driver [expr {$port eq "NULL" ? "NULL" : [net_driver $port]}]
    if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set input [single_input [$driver getInst]]
        $input disconnect
        $input connect $net
    } else {
        if {$port ne "NULL"} { $bterm disconnect }
        $bterm connect $net
    }
}

# Stitch the chains after the first global placement
# A synchronizer's first stage is kept just ahead of its second, so no chain ends on it and its output
# still feeds that one flop alone.
proc scan_stitch {chains_per_clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set domain {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set domain $inst [clock_root $inst]
        lappend flops $inst
    }

    set follower {}
    foreach inst $flops {
        set source [logic_source [[$inst findITerm D] getNet]]
        if {[lindex $source 0] ne "register"} continue
        set from [lindex $source 1]
        if {![dict exists $domain $from] || [dict get $domain $from] eq [dict get $domain $inst]} continue
        set seconds [register_loads [[$inst findITerm QN] getNet] $domain]
        if {[llength $seconds] == 1 && [dict get $domain [lindex $seconds 0]] eq [dict get $domain $inst]} {
            dict set follower $inst [lindex $seconds 0]
        }
    }

    set taken {}
    dict for {first second} $follower { dict set taken $second 1 }
    set port 0
    foreach {clock count} $chains_per_clock {
        set units {}
        foreach inst $flops {
            if {[dict get $domain $inst] ne $clock || [dict exists $taken $inst]} continue
            lassign [$inst getLocation] x y
            set members [list $inst]
            if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
            lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
        }
        foreach chain [scan_order $units $count] {
            set net [port_net $block scan_in\[$port\]]
            foreach inst $chain {
                [$inst findITerm SI] connect $net
                set net [output_net $block $inst]
            }
            drive_scan_out $block scan_out\[$port\] $net
            puts "scan_stitch: chain $port in $clock, [llength $chain] flops"
            incr port
        }
    }
    puts "scan_stitch: [llength $flops] scan flops, [dict size $follower] synchronizer first stages kept with their second"
}
