source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(START)
source [file dirname [info script]]/../flow/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set out $::env(OUT)

# functional setup on the router's extraction
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -for_timing

proc slvt_share {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}
}

# candidates
# an SLVT cell off the clock network whose LVT twin has the same footprint and is not barred, with the least setup
# slack over its outputs
set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_SL$} $name {_L} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$inst isDoNotTouch]} continue
    if {[get_lib_cells -quiet */$twin_name] eq "" || [get_property [lindex [get_lib_cells */$twin_name] 0] dont_use]} continue
    set slack ""
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$clocked || $slack eq ""} continue
    lappend candidates [list $slack $inst $twin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# swaps
# cells go back to LVT in batches, from the most slack down, as long as neither the worst nor the total negative
# setup slack gets worse than at the start and the share is above the aim; a batch that worsens either goes back
set start_wns [worst_slack -max]
set start_tns [total_negative_slack -max]
set start_share [slvt_share]
set aim $::env(SLVT_AIM)
set least $::env(SWAP_SLACK)
set batch 2000
set swapped 0
set index 0
while {$index < [llength $candidates] && [slvt_share] > $aim} {
    set chunk [lrange $candidates $index [expr {$index + $batch - 1}]]
    if {[lindex $chunk 0 0] < $least} break
    set undo {}
    foreach entry $chunk {
        lassign $entry slack inst twin
        if {$slack < $least} break
        lappend undo [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    if {[worst_slack -max] < $start_wns - 0.01 || [total_negative_slack -max] < $start_tns - 0.01} {
        foreach entry $undo {
            lassign $entry inst master
            $inst swapMaster $master
        }
        if {$batch <= 125} {
            set index [expr {$index + $batch}]
        }
        set batch [expr {max(125, $batch / 2)}]
        continue
    }
    incr swapped [llength $undo]
    incr index [llength $chunk]
}

# failing ends
# ends that still miss setup are repaired by threshold swaps alone, which change no footprint and no wire
set swap_wns [worst_slack -max]
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_AIM)

puts [format "vt: %d cells back to LVT, SLVT %.1f%% of cells against %.1f%%, aim %.1f%%" $swapped [slvt_share] \
    $start_share $aim]
puts [format "vt: setup wns %.1f ps tns %.1f ps at the slow corner, %.1f ps and %.1f ps before, %.1f ps after the swaps" \
    [worst_slack -max] [total_negative_slack -max] $start_wns $start_tns $swap_wns]
unset_case_analysis [get_ports scan_en]

write_db $out/vt.odb
