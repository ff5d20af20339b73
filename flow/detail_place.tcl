source [file dirname [info script]]/libraries.tcl
read_db $::env(OUT)/stitched.odb
source [file dirname [info script]]/constraints.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# port buffers
# every switching port gets a buffer of its own between it and the logic, as sign-off asks (54 ports lacked one),
# and later repairs keep them
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# repair
# scan_en reaches every scan flip-flop and clock gate, and gets its buffer tree here
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing in functional mode, ideal clocks
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(OUT)/placed_setup.txt
puts [format "placed: worst setup slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max]]
report_design_area
report_cell_usage

# threshold mix, taps aside
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "placed: %d cells, SLVT %.1f%%, LVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}]]

write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(OUT)/placed.v
