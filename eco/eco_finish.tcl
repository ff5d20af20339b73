source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set out $::env(OUT)

# markers and antennas of the rerouted nets
puts "eco: [finish_route] router violations"
puts "eco: [check_antennas -report_file $out/antenna.rpt] antenna violations"

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the cells that the ECO stages locked get their placed status back
set handle [open $out/locked.txt]
set unlocked 0
while {[gets $handle name] >= 0} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
        incr unlocked
    }
}
close $handle
puts "eco: $unlocked cells placed again"
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# views, the database and DEF ahead of extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $out/final.v

# parasitics for the clock report and the views
extract_parasitics -for_timing
write_spef $out/final.spef
source [file dirname [info script]]/../flow/report.tcl
report_stage eco
