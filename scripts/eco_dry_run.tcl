set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# fast corner
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib*]
        read_liberty $lib
        lappend libraries $lib
    }
}
# the SRAM views are typical only and serve every corner
foreach lib [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib] {
    read_liberty $lib
    lappend libraries $lib
}

# one scene for each mode
set modes {}
foreach entry $::env(MODES) {
    lassign [split $entry =] mode sdc
    read_sdc -mode $mode $sdc
    lappend modes $mode
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    read_spef -name fast $spef
}
foreach mode $modes {
    if {$spef ne ""} {
        define_scene fast_$mode -mode $mode -liberty $libraries -spef fast
    } else {
        define_scene fast_$mode -mode $mode -liberty $libraries
    }
}
if {$spef eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "eco dry run: parasitics estimated from the placement"
} else {
    puts "eco dry run: parasitics from $spef"
}

# clock network
# before the tree is built a clock port drives its sinks directly, and its clocks stay ideal
set block [ord::get_db_block]
set tree 1
foreach mode $modes {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [[$bterm getNet] getITermCount] > 100} {
                set tree 0
            }
        }
    }
}
puts "eco dry run: clocks [expr {$tree ? "propagated through the tree" : "ideal, no tree yet"}]"

# the ECO's limits: hold uncertainty 10 ps, data transition 90 ps
foreach mode $modes {
    set_mode $mode
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    set_clock_uncertainty -hold 10 [all_clocks]
    set_max_transition 90 [current_design]
}

# hold endpoints, by pin over all modes
set hold_pins [dict create]
foreach mode $modes {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes [list fast_$mode] -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        dict set hold_pins [get_full_name [get_property $path_end endpoint]] 1
        incr count
    }
    puts "eco dry run: $mode mode, $count endpoints fail hold at the fast corner"
}

# nets with a pin over the transition limit, read from the timer's report of each mode
set slew_nets [dict create]
set slew_pins 0
foreach mode $modes {
    set_mode $mode
    set report $out/max_slew_$mode.txt
    report_check_types -max_slew -violators -no_line_splits -scenes [list fast_$mode] > $report
    set read 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
        incr read
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "eco dry run: no pin or port $name in $report"
        }
        set net [get_nets -quiet -of_objects $pin]
        dict set slew_nets [expr {$net eq "" ? $name : [get_full_name $net]}] 1
    }
    close $handle
    set counted [sta::max_slew_violation_count]
    if {$read != $counted} {
        error "eco dry run: $read transition violations read from $report, the timer counts $counted"
    }
    puts "eco dry run: $mode mode, $read pins over 90 ps"
    incr slew_pins $read
}

# one new cell for each hold endpoint and one changed cell for each net over the limit
set instances 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getType]
    if {![string match CORE_WELLTAP $kind] && ![string match CORE_SPACER $kind]} {
        incr instances
    }
}
set touched [expr {[dict size $hold_pins] + [dict size $slew_nets]}]
set cap [expr {int(floor(0.03 * $instances))}]
set handle [open $out/eco_pins.txt w]
foreach pin [lsort [dict keys $hold_pins]] {
    puts $handle "hold $pin"
}
foreach net [lsort [dict keys $slew_nets]] {
    puts $handle "slew $net"
}
close $handle
puts "eco dry run: [dict size $hold_pins] hold endpoints and [dict size $slew_nets] nets over 90 ps,\
    $touched instances to touch against a cap of $cap (3% of $instances)"
if {$touched > $cap} {
    puts "FAIL eco dry run: $touched instances exceed the cap of $cap"
    exit 1
}
puts "pass eco dry run: $touched instances within the cap of $cap"
