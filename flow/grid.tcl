source [file dirname [info script]]/libraries.tcl
read_db $::env(OUT)/floorplan.odb
source [file dirname [info script]]/constraints.tcl
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap places
# a pair stands in every pin channel, over every macro, whose M4 supply pins it picks up, and 2 um inside each
# core edge, and more pairs fill the band and the east end wherever two would stand over 10 um apart. A pair
# keeps 2 um off every macro edge, where it would cover the signal pins of the macro in the other row. At 30 um
# apart, with no pair at the edges, sign-off read 4.95% of static drop on VDD, 31 mV at the east edge.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set places {}
set macro_edges {}
foreach row {north south} {
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set middle_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {($row eq "north") != ($middle_y > $core_middle)} continue
        lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    set previous_right ""
    foreach span [lsort -real -index 0 $spans] {
        lassign $span left right
        lappend places [expr {($left + $right) / 2}]
        lappend macro_edges $left $right
        if {$previous_right ne "" && $left - $previous_right > 2.0} {
            lappend places [expr {($previous_right + $left) / 2}]
        }
        set previous_right $right
    }
}

proc clear_of_edges {place edges} {
    foreach edge $edges {
        if {abs($place - $edge) < 2.0} {
            return [expr {$place < $edge ? $edge - 2.0 : $edge + 2.0}]
        }
    }
    return $place
}

set filled {}
set last $core_left
lappend places [expr {$core_left + 2.0}] [expr {$core_right - 2.0}]
foreach place [concat [lsort -real $places] [list $core_right]] {
    set count [expr {int(ceil(($place - $last) / 10.0))}]
    for {set i 1} {$i < $count} {incr i} {
        lappend filled [expr {$last + $i * ($place - $last) / $count}]
    }
    if {$place < $core_right} {
        lappend filled $place
    }
    set last $place
}
set strap_places {}
foreach place [lsort -real [lmap place $filled {clear_of_edges $place $macro_edges}]] {
    if {![llength $strap_places] || $place - [lindex $strap_places end] > 3.0} {
        lappend strap_places $place
    }
}
puts "grid: [llength $strap_places] M5 strap pairs"

# core grid
# M1 and M2 rails, M5 straps, and a mesh on M8 and M9 whose M9 straps are the block's supply pins. The M8 straps
# are 0.6 um wide, 4 um apart, because the M6 landing pads of the M5 to M8 stacks take the height of the M8 strap
# and M6 allows 0.64 um at most.
set strap_width 0.504
set strap_spacing 0.6
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach place $strap_places {
    set offset [expr {$place - $core_left - $strap_width - $strap_spacing / 2}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch [expr {$core_right - $core_left}] -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 3.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the default via arrays in the stacks above M6 break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $::env(OUT)/grid.odb
write_def $::env(OUT)/grid.def
