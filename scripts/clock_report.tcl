# usage: openroad -exit scripts/clock_report.tcl, with DEF, SPEF, CORNER (SS, TT or FF), MODE, SDC, REPORT and the
# limits MAX_INSERTION, MAX_SKEW and MAX_SLEW in ps in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set limits [dict create insertion $::env(MAX_INSERTION) skew $::env(MAX_SKEW) slew $::env(MAX_SLEW)]

# layout and the corner's libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(DEF)

# the mode's constraints behind the tree, on extracted wires
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, as shift mode holds it, and
# would leave the gated trees without arrivals. The gate's clock arcs are the same for either value, so the
# case analysis on scan_en is taken off.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# clock network from each clock port through buffers, inverters and clock gates
proc tree_cell {master} {
    regexp {^(BUF|HB|CKINV|INV|ICG)} $master
}

set sinks [dict create]
set tree_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend tree_pins $pin
                if {![$iterm isInputSignal]} continue
                if {[tree_cell [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                } else {
                    dict lappend sinks [get_name $clock] $pin
                }
            }
        }
    }
}

# insertion and skew at the sinks, each at the midpoint of its early and late arrival as sign-off takes it
set failures 0
set lines {}
dict for {clock pins} $sinks {
    set latest ""
    set earliest ""
    set unclocked {}
    foreach pin [lsort -unique $pins] {
        set object [get_pins $pin]
        set early [get_property $object arrival_min_rise]
        set late [get_property $object arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend unclocked $pin
            continue
        }
        set arrival [expr {($early + $late) / 2}]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $pin]
        }
    }
    if {[llength $unclocked]} {
        incr failures
        lappend lines [format "FAIL %s %s %s %d sinks without a clock arrival, first %s" $::env(MODE) $corner $clock \
            [llength $unclocked] [lindex $unclocked 0]]
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    foreach {name value} [list insertion $insertion skew $skew] {
        set verdict [expr {$value > [dict get $limits $name] ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        lappend lines [format "%s %s %s %s %s %.1f ps, limit %s ps" $verdict $::env(MODE) $corner $clock $name \
            $value [dict get $limits $name]]
    }
    lappend lines [format "     latest %s at %.1f ps, earliest %s at %.1f ps, %d sinks" [lindex $latest 1] \
        [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0] [llength [lsort -unique $pins]]]
}

# slew at every pin of the trees
set worst {0 none}
set over 0
foreach pin [lsort -unique $tree_pins] {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew $pin]
    }
    if {$slew > [dict get $limits slew]} {
        incr over
        lappend lines [format "FAIL %s %s slew %.1f ps at %s, limit %s ps" $::env(MODE) $corner $slew $pin \
            [dict get $limits slew]]
    }
}
if {$over} {
    incr failures
} else {
    lappend lines [format "pass %s %s slew %.1f ps at worst, at %s, over %d pins, limit %s ps" $::env(MODE) \
        $corner {*}$worst [llength [lsort -unique $tree_pins]] [dict get $limits slew]]
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failures > 0}]
