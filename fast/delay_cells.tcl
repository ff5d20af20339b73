source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT)

# delay cells of setup repair
# setup and slew repair take the smallest HB delay cell as a light buffer where it isolates a load, and every HB
# cell counts against the hold-buffer limit, so each one that hold repair did not insert becomes the buffer of
# the same threshold one site wider
set swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_(L|SL)$} $master -> vt]} continue
    if {[string match hold* [lindex [split [$inst getName] "./"] end]]} continue
    lappend swaps [list $inst [$db findMaster BUFx2_ASAP7_75t_$vt]]
}

# every other cell keeps its place, and the fillers give their room
remove_fillers
set locked [open $out/locked.txt a]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        puts $locked [$inst getName]
    }
}
close $locked

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
foreach entry $swaps {
    lassign $entry inst buffer
    $inst swapMaster $buffer
    $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
puts "delay cells: [llength $swaps] HB cells of setup and slew repair are buffers now"
puts "delay cells: [finish_route] router violations"

write_db $out/buffers.odb
