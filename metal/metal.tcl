source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set out $::env(OUT)

# instances by their unescaped names, fill and taps aside, and the spare gates
set instances [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set instances $name $inst
    if {[regexp {^spare_[0-9]+_(nand|nor|inv|buf|ao)[0-9]+$} $name]} {
        lappend spares $inst
    }
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} {
        error "metal: no instance $name"
    }
    dict get $::instances $name
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# nets of one signal
# a register's output reaches its loads through buffers and inverters; each net of that tree is listed with its
# polarity against the register's state, so that a spare can take the nearest copy of the value that it needs
proc signal_nets {flop} {
    set start [[$flop findITerm QN] getNet]
    set found [list [list $start 1]]
    set queue [list [list $start 1]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set polarity $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set polarity [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $polarity]
                    lappend queue [list [$output getNet] $polarity]
                }
            }
        }
    }
    return $found
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    error "metal: net [$net getName] has no driver"
}

# the net of the register's value (inverted 0) or its complement (inverted 1) whose driver is nearest
proc signal {name inverted x y} {
    set best ""
    set best_distance 1e30
    foreach entry [signal_nets [find_inst $name]] {
        lassign $entry net polarity
        if {$polarity != $inverted} continue
        lassign [driver_place $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no net of $name with inversion $inverted"
    }
    return $best
}

# spares
# a spare is free while its output has no net; the nearest free one of a kind to a place is taken
set used [dict create]
proc take_spare {kind x y} {
    global used
    set best ""
    set best_distance 1e30
    foreach inst $::spares {
        if {![string match "*_$kind\[0-9\]" [$inst getName]]} continue
        if {[dict exists $used [$inst getName]]} continue
        lassign [place_of $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $kind"
    }
    dict set used [$best getName] 1
    return $best
}

set touched [dict create]
set extended [dict create]

# moves one pin to a net; dont_touch holds spares and tie nets against repair, so it is lifted for the edit
proc attach {inst pin net} {
    global touched extended
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set touched [$old getName] 1
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set extended [$net getName] 1
}

# a spare gate on the given input nets, hi and lo naming its group's ties, with a new net on its output
# The gate is the free spare of its kind nearest the mean place of the register that the change serves (x, y) and
# of its inputs' drivers, so that a gate that joins earlier spares stands among them and its wires stay short.
proc gate {kind name inputs x y} {
    set sum_x $x
    set sum_y $y
    set count 1
    foreach {pin net} $inputs {
        if {$net in {hi lo}} continue
        lassign [driver_place $net] nx ny
        set sum_x [expr {$sum_x + $nx}]
        set sum_y [expr {$sum_y + $ny}]
        incr count
    }
    set inst [take_spare $kind [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    foreach {pin net} $inputs {
        if {$net in {hi lo}} {
            set net [[ord::get_db_block] findNet ${group}_$net]
        }
        attach $inst $pin $net
    }
    set output [odb::dbNet_create [ord::get_db_block] metal_$name]
    $output setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            attach $inst [[$iterm getMTerm] getName] $output
        }
    }
    dict set ::touched [$output getName] 1
    puts "metal: $name on [$inst getName]"
    return $output
}

# the old data of a flip-flop whose data pin a spare takes over
# The spare adds its delay to every path into the pin, so where the pin hangs from a hold cell, the spare takes
# that cell's input and the cell is left without a load: the spare holds the short paths in its place.
proc old_data {flop} {
    set net [[$flop findITerm D] getNet]
    set driver [driver_of $net]
    if {[string match HB* [[$driver getMaster] getName]]} {
        puts "metal: [string map {\\ {}} [$flop getName]] takes its data ahead of [$driver getName]"
        dict set ::touched [$net getName] 1
        return [[$driver findITerm A] getNet]
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: net [$net getName] has no driver"
}

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental

# DEC_CFG.MAX_ITER resets to 21
# the register resets synchronously, so bit 0 takes the core reset as a synchronous set
set flop [find_inst {u_regs.cfg_max_iter[0]$_DFFE_PP_}]
lassign [place_of $flop] x y
set data [old_data $flop]
set reset [signal {u_rst_core.reset$_DFF_P_} 0 $x $y]
set set_data [gate ao max_iter_set [list A1 $data A2 hi B $reset] $x $y]
attach $flop D $set_data

# ID reads 0x5352_4502
# a read of address 0x000 taken by the register block clears bit 0 of the response and sets bit 1, outside reset
set bit0 [find_inst {u_regs.response_rdata[0]$_DFFE_PP_}]
set bit1 [find_inst {u_regs.response_rdata[1]$_DFFE_PP_}]
lassign [place_of $bit0] x y
set zero {}
foreach {low high} {2 3 4 5 6 7 8 9 10 11} {
    lappend zero [gate nand address_${low}_$high [list \
        A [signal "u_axil.request_address\[$low\]\$_DFFE_PP_" 1 $x $y] \
        B [signal "u_axil.request_address\[$high\]\$_DFFE_PP_" 1 $x $y]] $x $y]
}
lassign $zero any_2_3 any_4_5 any_6_7 any_8_9 any_10_11
set none_2_5 [gate nor address_2_5 [list A $any_2_3 B $any_4_5] $x $y]
set none_6_9 [gate nor address_6_9 [list A $any_6_7 B $any_8_9] $x $y]
set none_10_request [gate nor address_10_request \
    [list A $any_10_11 B [signal {u_axil.request$_DFFE_PP_} 1 $x $y]] $x $y]
set not_low [gate nand address_low [list A $none_2_5 B $none_6_9] $x $y]
set not_high [gate nand address_high_access \
    [list A $none_10_request B [signal {u_regs.acknowledge$_DFFE_PP_} 1 $x $y]] $x $y]
set id_access [gate nor id_access [list A $not_low B $not_high] $x $y]
set not_id_access [gate ao not_id_access [list A1 $not_low A2 hi B $not_high] $x $y]

set data0 [old_data $bit0]
set cleared [gate ao id_bit0 [list A1 $data0 A2 $not_id_access B lo] $x $y]
attach $bit0 D $cleared

set read_outside_reset [gate ao read_outside_reset [list \
    A1 [signal {u_axil.request_write$_DFFE_PP_} 1 $x $y] \
    A2 [signal {u_rst_core.reset$_DFF_P_} 1 $x $y] \
    B lo] $x $y]
set data1 [old_data $bit1]
set set1 [gate ao id_bit1 [list A1 $id_access A2 $read_outside_reset B $data1] $x $y]
attach $bit1 D $set1

# incremental routes
# nets that lost a pin lose their wires and are routed again; nets that only gained one keep theirs and get a branch
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "metal: [dict size $used] of [llength $spares] spare gates used, $rerouted nets routed again, \
[expr {[dict size $extended] - [dict size $touched]}] nets extended"

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
set violations 0
if {[file exists $out/route_drc.rpt]} {
    set handle [open $out/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "metal: $violations router violations"
puts "metal: [check_antennas -report_file $out/antenna.rpt] antenna violations"
global_connect

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/final.v

extract_parasitics -for_timing
write_spef $out/final.spef
source [file dirname [info script]]/../flow/report.tcl
report_stage metal
