source [file dirname [info script]]/corners.tcl
set routed $::env(OUT)/route.odb
if {[info exists ::env(START)]} {
    set routed $::env(START)
}
read_db $routed
source [file dirname [info script]]/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# fill
# every gap in the rows gets a filler of the threshold beside it, and the taps stay where the floorplan put them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# final views, the database and DEF ahead of extraction
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $::env(OUT)/final.v

# parasitics for the clock report, one set for every corner
extract_parasitics -for_timing
write_spef $::env(OUT)/final.spef
source [file dirname [info script]]/report.tcl
report_stage final
