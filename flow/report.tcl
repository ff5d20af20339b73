# stage figures in functional mode, one line each, for the run table
proc report_stage {stage} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports scan_en]

    # slack by corner
    foreach corner {slow fast} {
        puts [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $::env(OUT)/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $::env(OUT)/${stage}_hold.txt

    # slew limits at the slow corner
    with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
    puts [format "%s: %d pins over their slew limit at the slow corner" $stage [regexp -all {VIOLATED} $text]]

    # clocks
    report_clock_latency -digits 1
    report_clock_skew -digits 1

    # cells, threshold mix and hold cells, taps and fillers aside
    set counts [dict create L 0 SL 0 R 0]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt
        dict incr counts $vt
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%s: %d cells, %.0f um2, SLVT %.1f%%, LVT %.1f%%, hold cells %d, %.0f um2, %.2f%% of cell area" \
        $stage $cells $cell_area [expr {100.0 * [dict get $counts SL] / $cells}] \
        [expr {100.0 * [dict get $counts L] / $cells}] $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
    report_design_area
    unset_case_analysis [get_ports scan_en]
}
