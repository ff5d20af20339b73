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

# the extractor's own parasitics, with every coupling kept
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner $corner}
    puts "eco: [regexp -all {VIOLATED} $text] pins over the transition limit at the $corner corner"
}

# cells of the earlier stages keep their places
set locked [open $out/locked.txt a]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        puts $locked [$inst getName]
    }
}
close $locked

# slews
# the repair on the router's own extraction leaves nets whose couplings the extractor counts up to 40% higher,
# so the remaining ones are repaired on its parasitics, with 3% in hand
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
repair_design -slew_margin 3
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
puts "eco: [finish_route] router violations"
write_db $out/$::env(STAGE).odb
