source [file dirname [info script]]/corners.tcl
read_db $::env(OUT)/global_route.odb
source [file dirname [info script]]/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# guides
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route

# wires
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# repair on extracted wires
# setup keeps 5 ps in hand. Hold is repaired to zero, without the tool's own padding of every narrow end for
# coupling, since the margin was spent before the routes.
repair_routed_timing -setup_margin 5 -hold_margin -0.1

# the router's patches, which extraction drops, are laid again, and the database and DEF written before the
# extraction of the report
puts "route: [finish_route] router violations"
puts "route: [check_antennas -report_file $::env(OUT)/antenna.rpt] antenna violations"
write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(OUT)/route.v

# timing on extracted wires
extract_parasitics -for_timing
source [file dirname [info script]]/report.tcl
report_stage route
