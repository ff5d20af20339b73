source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(OUT)
set route [expr {[info exists ::env(ROUTE)] && $::env(ROUTE)}]

remove_fillers

# frozen cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set stage [expr {$route ? "patched" : "placed"}]
set handle [open $out/$stage.locked.txt w]
puts $handle [join $locked \n]
close $handle

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0
if {$route} {
    global_route -start_incremental
}

# patch
set new_cells {}
set new_flops {}
set touched [dict create]
set removed 0

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name"
    }
    return $inst
}

proc patch_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc patch_cell {name master} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL" || [$::block findInst $name] ne "NULL"} {
        error "patch: cannot create $name ($master)"
    }
    lappend ::new_cells [odb::dbInst_create $::block $cell_master $name]
}

proc patch_flop {name master kind source} {
    patch_cell $name $master
    dict set ::new_flops $name [list $kind $source]
}

proc patch_connect {inst pin net} {
    set net [find_net $net]
    [[find_inst $inst] findITerm $pin] connect $net
    touch $net
}

proc patch_move {inst pin old new} {
    set iterm [[find_inst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old} {
        error "patch: $inst/$pin is not on $old"
    }
    touch $net
    $iterm disconnect
    patch_connect $inst $pin $new
}

proc patch_port {port new} {
    set bterm [$::block findBTerm $port]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect [find_net $new]
    touch [find_net $new]
}

proc patch_remove {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr ::removed
}

source $::env(PATCH)

# nets left without pins go with their wires
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "eco2: [llength $new_cells] cells added, $removed removed, $dropped nets dropped"

# first places
# each new cell goes to the weighted centroid of the pins that it connects to, each net weighing 1/(pins - 1).
# Cells that only meet other new cells wait for those in rounds, and then every new cell moves to the centroid
# of its neighbours' present places a number of times, which shortens the wires between new cells.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_set [dict create]
foreach inst $new_cells {
    dict set new_set $inst 1
}
set pin_points [dict create]
proc pin_point {iterm} {
    if {![dict exists $::pin_points $iterm]} {
        set box [$iterm getBBox]
        dict set ::pin_points $iterm [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    dict get $::pin_points $iterm
}

proc pull {inst} {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others [$net getITerms]
        set bterms [$net getBTerms]
        set share [expr {1.0 / max(1, [llength $others] + [llength $bterms] - 1)}]
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            if {[dict exists $::new_set $neighbour]} {
                lassign [centre $neighbour] px py
            } else {
                lassign [pin_point $other] px py
            }
            set x [expr {$x + $share * $px}]
            set y [expr {$y + $share * $py}]
            set weight [expr {$weight + $share}]
        }
        foreach bterm $bterms {
            set box [$bterm getBBox]
            set x [expr {$x + $share * ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + $share * ([$box yMin] + [$box yMax]) / 2.0}]
            set weight [expr {$weight + $share}]
        }
    }
    if {$weight == 0.0} {
        return {}
    }
    list [expr {$x / $weight}] [expr {$y / $weight}]
}

proc put {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set unplaced $new_cells
while {[llength $unplaced]} {
    set waiting {}
    set placed_now {}
    foreach inst $unplaced {
        set point [pull $inst]
        if {![llength $point]} {
            lappend waiting $inst
        } else {
            lappend placed_now $inst $point
        }
    }
    if {![llength $placed_now]} {
        error "patch: [llength $waiting] new cells connect to no placed cell"
    }
    foreach {inst point} $placed_now {
        put $inst $point
    }
    set unplaced $waiting
}
for {set round 0} {$round < 40} {incr round} {
    set moves {}
    foreach inst $new_cells {
        lappend moves $inst [pull $inst]
    }
    foreach {inst point} $moves {
        put $inst $point
    }
}

# clock sources of the layout's flip-flops
# a leaf net is traced back through the tree's buffers and inverters to the clock gate or port that drives it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set sources [dict create]
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::sources $name]} {
        return [dict get $::sources $name]
    }
    set result {}
    foreach bterm [$net getBTerms] {
        set result [list port [$bterm getName]]
    }
    if {![llength $result]} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set result [list gate [$inst getName]]
            } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
                set result [clock_source [[$inst findITerm A] getNet]]
            }
        }
    }
    dict set ::sources $name $result
    return $result
}

# the port behind a clock gate
proc clock_port {source} {
    lassign $source kind name
    if {$kind eq "port"} {
        return $name
    }
    clock_port [clock_source [[[$::block findInst $name] findITerm CLK] getNet]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $new_flops [$inst getName]]} {
        lappend flops $inst
    }
}

# the clock tree's nets are dont_touch since the ECO, and take the new sink with it lifted for the connection
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    expr {round(abs($x1 - $x2) + abs($y1 - $y2))}
}

# scan chains, each from its scan_out port back to its last flip-flop
# the tail is the first pin on the way from the last flip-flop's output to the port
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set tail $bterm
    set alone 1
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan: chain $index has no flip-flop at its end"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]x} $master]} {
            break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "scan: chain $index ends on $master"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            set alone 0
        }
        set net [[$inst findITerm A] getNet]
        if {$alone} {
            set tail [$inst findITerm A]
        }
    }
    set port [clock_port [clock_source [[$inst findITerm CLK] getNet]]]
    lappend chains [list $index $inst $tail $port]
}
puts "scan: [llength $chains] chains"

# new flip-flops
# the clock is the leaf net of the nearest flip-flop with the same gate or port, and the flip-flop goes at the
# end of the nearest chain of that clock, between the chain's last flip-flop and its path to scan_out
dict for {name source} $new_flops {
    set flop [$block findInst $name]
    set nearest ""
    foreach other $flops {
        if {[clock_source [[$other findITerm CLK] getNet]] ne $source} {
            continue
        }
        set gap [distance $flop $other]
        if {$nearest eq "" || $gap < $best} {
            set nearest $other
            set best $gap
        }
    }
    if {$nearest eq ""} {
        error "clock: no flip-flop clocked from $source for $name"
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    attach [$flop findITerm CLK] $clock_net
    set enable_net [[$nearest findITerm SE] getNet]
    attach [$flop findITerm SE] $enable_net
    touch $clock_net
    touch $enable_net
    puts [format "clock: %s on %s of %s, %.1f um away" $name [$clock_net getName] [$nearest getName] \
        [ord::dbu_to_microns $best]]

    set port [clock_port $source]
    set choice -1
    set position 0
    foreach chain $chains {
        lassign $chain index last tail chain_port
        if {$chain_port eq $port} {
            set gap [distance $flop $last]
            if {$choice < 0 || $gap < $best} {
                set choice $position
                set best $gap
            }
        }
        incr position
    }
    if {$choice < 0} {
        error "scan: no chain on $port for $name"
    }
    lassign [lindex $chains $choice] index last tail chain_port
    set previous [[$last findITerm QN] getNet]
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    $tail disconnect
    $tail connect $output
    touch $previous
    touch $output
    lset chains $choice 1 $flop
    puts [format "scan: %s appended to chain %d after %s, %.1f um away" $name $index [$last getName] \
        [ord::dbu_to_microns $best]]
}

# legal places for the new cells alone
detailed_placement
check_placement
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect

if {!$route} {
    write_db $out/placed.odb
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/placed.v
    exit
}

# incremental routes
# every net whose pins changed loses its wires and is routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "eco2: $rerouted nets rerouted"

# A detailed route after an ECO can stop on pins without an access point on nets that were not touched
# (DRT-1231). Their wires are destroyed too and the route runs again.
set report $out/patched.drc.rpt
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7} message]} {
        break
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set cleared 0
    foreach word [regexp -all -inline {\S+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {!$cleared} {
        error $message
    }
    puts "eco2: route stopped on DRT-1231, wires of $cleared more nets destroyed"
}
set violations 0
if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "eco2: $violations router violations"
puts "eco2: [check_antennas -report_file $out/patched.antenna.rpt] antenna violations"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $out/patched.odb
write_def $out/patched.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/patched.v
