source [file dirname [info script]]/corners.tcl
read_db $::env(OUT)/cts.odb
source [file dirname [info script]]/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# layers
# unadjusted, the routes fill M4 to 27%, M3 to 22%, M6 to 19%, M2 to 15% and M5 and M7 to 13% of their
# tracks, and end without overflow. The crowded gcells, 3% of the die at up to 118% of what detailed routing fills
# with ease, lie in the lane array and at the macro pins. Reserving 10 to 25% of M2 to M4, or 20 to 70% of all
# layers, left them as crowded and made 7 to 61,000 gcell edges overflow, so the layers keep their full capacity.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0

global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# timing repair on routed wires
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_stage routed_estimate
# slews keep 15% in hand for coupling and extraction. The hold cells are chains of weak delay cells whose own
# slews are repaired once more after them, to the limit alone, and the hold that this costs after that. That
# second hold repair keeps no margin: with one, the tool pads every narrow end for coupling too, which took
# 4,400 cells more.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin -0.1
detailed_placement
check_placement
global_connect

# routes of the repaired cells
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

write_db $::env(OUT)/global_route.odb
write_def $::env(OUT)/global_route.def
