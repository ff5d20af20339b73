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

# fill out
# the fillers give their gaps to the new and resized cells and are placed again at the end
remove_fillers

# frozen cells
# the clock tree, the macros and the port cells keep their masters and places, and every other cell of the base
# keeps its place, so that only new cells move in detailed placement
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            [$pin getInst] setDoNotTouch 1
        }
    }
}
set locked [open $out/locked.txt a]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        puts $locked [$inst getName]
    }
}
close $locked

# repair on extracted wires
# slews are repaired to the SDC's 90 ps at both corners with 8% in hand, since sign-off's extraction read six
# pins up to 5.7% over the limit after a repair to the limit alone. Hold is repaired to the ECO's uncertainty
# with a margin on top for the gap between this extraction and sign-off's. The margin goes on the uncertainty,
# because a positive hold margin of the repair also pads every end that meets hold narrowly, for coupling.
set_clock_uncertainty -hold [expr {10.0 + $::env(HOLD_MARGIN)}] [all_clocks]
repair_routed_timing -setup_margin 0 -hold_margin -0.1 -design_args {-slew_margin 8}

puts "eco: [finish_route] router violations"
write_db $out/$::env(STAGE).odb
