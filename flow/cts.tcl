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
# each SRAM clock pin leaves the tree while it is built and comes back on the leaf that clocks most of the
# registers launching into it, so that skew does not add to the SRAM's 55 ps of hold. An SRAM whose gate
# clocks nothing else keeps its pin, because the gate is its only leaf.
set sram_home [dict create]
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers == 0 && ![llength [$net getBTerms]]} {
        puts "cts: [$inst getName] stays on [$net getName], which clocks SRAMs alone"
        dict lappend sram_gates [[driver_of $net] getName] [$inst getName]/clk
        continue
    }
    dict set sram_home [$inst getName] [$net getName]
    $clock_pin disconnect
}

# trees
# both trees aim at 60 ps slew on their clock pins and 45 ps of skew, inside the specification's 70 and 60 for
# routing and extraction to come. Up to 20 ps of that skew may serve the estimator's long paths.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_slew 60 -max_skew 45 -useful_skew 20 -clone_clock_gates -apply_ndr none

# SRAM clock pins back on the register tree
# a launch leaf counts if its buffer stands within 40 um of the SRAM's clock pin. Where the nearest leaf stands
# further than 25 um off, the SRAM gets a copy of that leaf's buffer beside its pin, fed from the same parent,
# so that it sees the leaf's arrival without the leaf's long wire.
set sibling 0
dict for {name home} $sram_home {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [launch_leaf $inst $home 40.0] leaf kind distance
    if {$kind eq "nearest" && $distance > 25.0} {
        set leaf [sibling_leaf $leaf $pin sram_clock_$sibling]
        set kind "copied"
        incr sibling
    } else {
        $pin connect [$block findNet $leaf]
    }
    puts [format "cts: %s on %s, %s leaf %.1f um away" $name $leaf $kind $distance]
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
        -buffer_name lite_delay -net_name lite_delay
    incr chain
    estimate_parasitics -placement
}
puts [format "cts: %d buffers ahead of the lite tree, mean arrival %.1f ps against %.1f ps of the core clock" \
    $chain [mean_clock_arrival lite_clk slow] $core_arrival]

# gates of SRAMs alone
# such a gate is balanced as a register would be, so its SRAMs come early; its input moves down the tree
# until they meet the core clock's mean arrival
dict for {gate pins} $sram_gates {
    set arrival [lower_gate [$block findInst $gate] $pins $core_arrival slow]
    puts [format "cts: %s on %s, its SRAMs at %.1f ps" $gate [[[[$block findInst $gate] findITerm CLK] getNet] getName] $arrival]
}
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
