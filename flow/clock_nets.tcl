proc tree_cell {master} {
    regexp {^(BUF|HB|CKINV|INV|ICG)} $master
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# every net from the clock ports through tree cells and clock gates down to the clock pins
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk_core s_axil_aclk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL"
                && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend queue [output_net $inst]
            }
        }
    }
    dict values $found
}

# a net that drives only tree cells and clock gates
proc trunk_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![tree_cell [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# the net that a leaf hangs from, up through tree buffers, to the first clock gate or port
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc sequential {master} {
    regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $master
}

# registers in the fan-in of an instance's input pins, through logic only
proc launch_registers {inst} {
    set seen [dict create]
    set registers [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set master [[$driver getMaster] getName]
        if {[sequential $master]} {
            dict set registers [$driver getName] $driver
            continue
        }
        if {[[$driver getMaster] isBlock]} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    dict values $registers
}

proc distance_to {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# the leaf under the SRAM's own root nearest its clock pin among those that clock its launch registers, or the
# nearest leaf there if none of those lies within reach
proc launch_leaf {inst home reach} {
    lassign [[$inst findITerm clk] getAvgXY] -> x y
    set candidates [dict create]
    foreach register [launch_registers $inst] {
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL" && [tree_root $net] eq $home} {
            dict set candidates [$net getName] $net
        }
    }
    set best ""
    set best_distance 1e18
    dict for {name net} $candidates {
        set distance [distance_to [driver_of $net] $x $y]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best ne "" && $best_distance <= [ord::microns_to_dbu $reach]} {
        return [list $best launch [ord::dbu_to_microns $best_distance]]
    }
    foreach net [clock_tree_nets] {
        if {[trunk_net $net] || [tree_root $net] ne $home} continue
        set distance [distance_to [driver_of $net] $x $y]
        if {$distance < $best_distance} {
            set best [$net getName]
            set best_distance $distance
        }
    }
    list $best nearest [ord::dbu_to_microns $best_distance]
}

# a copy of a leaf's buffer, fed from the same parent and standing at the pin, for an SRAM far from every leaf
proc sibling_leaf {leaf pin name} {
    set block [ord::get_db_block]
    set driver [driver_of [$block findNet $leaf]]
    set parent [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lassign [$pin getAvgXY] -> x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin connect $net
    return $name
}
