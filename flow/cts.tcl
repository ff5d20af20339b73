source [file dirname [info script]]/corners.tcl
read_db $::env(OUT)/placed.odb
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# wires
# clock wires are estimated as M5, where the trunk runs, in place of the platform's slower mean of all layers
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# SRAM clock pins
# an SRAM whose launch registers hang from its own clock net leaves the tree while it is built and comes back on
# the leaf that clocks the nearest of them, so that skew does not add to its 55 ps of hold. The others (the
# front store's SRAMs, whose launch registers sit behind clock gates, and the posterior SRAMs, whose gate clocks
# nothing else) stay on the tree as sinks, and the tree builder balances them to the registers' mean arrival.
set sram_home [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set registers [launch_registers $inst]
    set shared 0
    foreach register $registers {
        if {[[$register findITerm CLK] getNet] eq $net} {
            incr shared
        }
    }
    if {2 * $shared < [llength $registers]} {
        puts "cts: [$inst getName] stays a sink of the tree, $shared of [llength $registers] launch registers on its net"
        continue
    }
    dict set sram_home [$inst getName] [$net getName]
    $clock_pin disconnect
}

# spare flip-flops
# the core clock's spare flip-flops clock nothing, so they leave the tree while it is built and join a leaf after
# it. As sinks of the tree builder, the 132 of the 1.6 GHz grade raised its core tree's skew from 29.7 to 70.3 ps.
# The lite tree is a small one of its own, and its spares stay sinks.
set spare_flops {}
set ungated {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[$net getName] ne "clk_core"} continue
    if {[string match spare_*_core_flop* [$inst getName]]} {
        lappend spare_flops $inst
        $clock_pin disconnect
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend ungated $inst
    }
}

# trees
# both trees aim at 52 ps slew on their clock pins at SS and 45 ps of skew. Routed, an aim of 60 ps read 68 ps at
# SS, inside the specification's 70, but 58 ps at TT, where sign-off allows ASAP7 clock pins 60.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_slew 52 -max_skew 45 -clone_clock_gates -apply_ndr none

# the spare stage puts each core spare flip-flop beside the nearest register of the ungated tree, and it joins
# that register's leaf
foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e30
    foreach register $ungated {
        set distance [distance_to $register $x $y]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {[llength $spare_flops]} {
    puts "cts: [llength $spare_flops] core spare flip-flops on the leaves of their neighbour registers"
}

# clock gates beside their trees
# the tree builder can leave a gate far from the root buffer of its own tree, whose wire the gate's weak output
# then drives with a slow edge (112 ps over 49 um in a grade layout with spares), so such a gate moves beside it
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getInst}] $inst]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
    set root [lindex $loads 0]
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [ord::dbu_to_microns [expr {abs($root_x - $gate_x) + abs($root_y - $gate_y)}]]
    if {$distance <= 10.0} continue
    $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
    puts [format "cts: clock gate %s moved %.1f um to the root buffer of its tree" [$inst getName] $distance]
}

# SRAM clock pins back on the register tree
# an SRAM clock pin loads 25 fF, as much as fifty flip-flops, so it does not join the leaf net itself: it gets
# a copy of the leaf's buffer beside its pin, fed from the leaf's own parent, and so sees the leaf's arrival.
# A launch leaf counts if its buffer stands within 40 um of the pin, else the nearest leaf of the SRAM's root serves.
set sibling 0
dict for {name home} $sram_home {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [launch_leaf $inst $home 40.0] leaf kind distance
    set copy [sibling_leaf $leaf $pin sram_clock_$sibling]
    incr sibling
    puts [format "cts: %s on %s, a copy of %s leaf %s %.1f um away" $name $copy $kind $leaf $distance]
}
detailed_placement

# lite tree
# the lite clock's tree is far smaller than the core's, so a chain of buffers at its port brings its mean
# arrival within 10 ps of the core clock's, which keeps paths between the two single-cycle paths in both directions
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival core_clk slow]
set lite_port [$block findBTerm s_axil_aclk]
lassign [$lite_port getFirstPinLocation] -> port_x port_y
set chain 0
while {[mean_clock_arrival lite_clk slow] < $core_arrival - 10.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$lite_port getNet] getName] \
        -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 2.0 + $chain}]] \
        -buffer_name lite_delay_buffer -net_name lite_delay_clock
    incr chain
    estimate_parasitics -placement
}
puts [format "cts: %d buffers ahead of the lite tree, mean arrival %.1f ps against %.1f ps of the core clock" \
    $chain [mean_clock_arrival lite_clk slow] $core_arrival]

detailed_placement

# trunk rule
# nets between tree cells keep double spacing, the leaves the default rule. Double width cannot be drawn: the
# width tables of M4 to M7 allow the least width and then five times it, and the router wrote the double width
# as a taper of least width and spacing.
create_ndr -name clock_trunk -spacing *2
set trunk_count 0
foreach net [clock_tree_nets] {
    if {[trunk_net $net]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_count
    }
}
puts "cts: clock_trunk rule on $trunk_count nets"

# constraints behind the tree
# port budgets now count from the registers' mean arrival
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# timing repair
# setup at the slow corner with 5 ps in hand for the routes to come, hold at both corners
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

source [file dirname [info script]]/report.tcl
report_stage cts

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def
