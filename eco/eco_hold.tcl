set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# one corner alone, the fast one unless CORNER names another
# with the slow corner loaded too, the fast corner's port budgets, which count from the mean clock arrival,
# read up to 6.5 ps of hold better than sign-off reads them one corner a session
set corner FF
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# The port budgets count from a reference register chosen at the mean clock arrival when the SDC is read. Read
# without wires, another register was chosen, and shift-mode hold of the AXI4-Lite inputs at SS read 9 ps better
# than sign-off, so the routed wires are extracted first.
extract_parasitics -for_timing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT)

# the mode as sign-off times it, with scan_en held
set_case_analysis $::env(SCAN_EN) [get_ports scan_en]

# cells of the earlier stages keep their places
set locked [open $out/locked.txt a]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        puts $locked [$inst getName]
    }
}
close $locked

# hold repair
# slews were repaired at both corners before, so this stage repairs hold alone, at the ECO's 10 ps of hold
# uncertainty unless HOLD_UNCERTAINTY gives the database's own
set uncertainty 10.0
if {[info exists ::env(HOLD_UNCERTAINTY)]} {
    set uncertainty $::env(HOLD_UNCERTAINTY)
}
set_clock_uncertainty -hold [expr {$uncertainty + $::env(HOLD_MARGIN)}] [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin -0.1 -skip_design

puts "eco: [finish_route] router violations"
write_db $out/$::env(STAGE).odb
write_def $out/$::env(STAGE).def
