source [file dirname [info script]]/libraries.tcl
# a layout with spare cells stitches the database of its spare stage
if {[info exists ::env(STITCH_FROM)]} {
    read_db $::env(STITCH_FROM)
} else {
    read_db $::env(OUT)/global.odb
}
source [file dirname [info script]]/constraints.tcl
set block [ord::get_db_block]
set chain_count 16

# clock domain of a scan flip-flop, traced back through clock gates and buffers to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan stitch: no clock port found for [$inst getName]"
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# one way up a strip and back down its other half, so that both chain ends lie at its south end
proc chain_order {flops} {
    set band 5.0
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            lappend ordered {*}$row
            incr turn
        }
    }
    return $ordered
}

# scan flip-flops by clock, falling edges apart
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    lassign [place_of $inst] x y
    dict lappend domains "[clock_port $inst] $edge" [list $inst $x $y]
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
    puts "scan stitch: $domain [llength $flops] flip-flops"
}
if {[llength [dict keys $domains *\ L]]} {
    error "scan stitch: falling-edge scan flip-flops need chains of their own, which the flow does not plan"
}

# chains per clock, shared by flip-flop count, each clock getting at least one
set shares {}
dict for {domain flops} $domains {
    lappend shares [list $domain [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]]
}
set shares [lsort -integer -decreasing -index 1 $shares]
set assigned [tcl::mathop::+ {*}[lmap share $shares {lindex $share 1}]]
lset shares 0 1 [expr {[lindex $shares 0 1] + $chain_count - $assigned}]

# strips of equal count by x within each clock, chains numbered west to east
set chains {}
foreach share $shares {
    lassign $share domain count
    set flops [lsort -real -index 1 [dict get $domains $domain]]
    set size [expr {double([llength $flops]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set strip [lrange $flops [expr {int(round($i * $size))}] [expr {int(round(($i + 1) * $size)) - 1}]]
        set middle [expr {[tcl::mathop::+ {*}[lmap flop $strip {lindex $flop 1}]] / [llength $strip]}]
        lappend chains [list $middle $domain [chain_order $strip]]
    }
}
set chains [lsort -real -index 0 $chains]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# removes the buffers and tie cells that drove only this net
proc remove_dead_driver {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set input "NULL"
        if {$driver ne ""} {
            if {![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
                return
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# stitch
# the RTL ties the scan outputs low, and that constant and its port buffer go once a port is rewired
set index 0
foreach chain $chains {
    lassign $chain middle domain flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_driver $old
    puts "scan stitch: chain $index, $domain, [llength $flops] flip-flops"
    incr index
}

write_db $::env(OUT)/stitched.odb
write_def $::env(OUT)/stitched.def
