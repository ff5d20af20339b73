source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(OUT)/global.odb
source [file dirname [info script]]/../flow/constraints.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# group contents
# the commonest small gates of the grade's netlist in LVT, each input on a tie cell and each output open. NAND
# inputs sit on the high tie and the rest on the low one, so both ties carry a load and each tied pin already has
# its via when a change takes it over.
set gates {
    nand0 NAND2x1_ASAP7_75t_L hi  nand1 NAND2x1_ASAP7_75t_L hi
    nor0  NOR2x1_ASAP7_75t_L  lo  nor1  NOR2x1_ASAP7_75t_L  lo
    inv0  INVx1_ASAP7_75t_L   lo  inv1  INVx1_ASAP7_75t_L   lo
    buf0  BUFx2_ASAP7_75t_L   lo
    ao0   AO21x1_ASAP7_75t_L  lo  ao1   AO21x1_ASAP7_75t_L  lo
}
set flop_master SDFHx1_ASAP7_75t_L

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}

set core_clock [port_net clk_core]
set lite_clock [port_net s_axil_aclk]
set scan_enable [port_net scan_en]

# floorplan by query
# the macro rows give the logic band between them, the channels between macro pairs and the wide gaps
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    dict lappend rows [expr {$y0 > $middle_y ? "north" : "south"}] [list $x0 $x1 $y0 $y1]
}
set band_y0 [tcl::mathfunc::max {*}[lmap box [dict get $rows south] {lindex $box 3}]]
set band_y1 [tcl::mathfunc::min {*}[lmap box [dict get $rows north] {lindex $box 2}]]

# the register block, the sequencer's control and the AXI4-Lite front end, whose south-centre gap gets the
# densest groups, since late changes are likeliest there
set register_xs {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(regs|axil)\.} [string map {\\ {}} [$inst getName]]]} {
        lappend register_xs [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
}
if {[llength $register_xs] == 0} {
    error "spares: no register block or front-end cells found"
}

# the macro rows' gaps: a gap of 4 to 20 um is a pin channel, and a wider one a region of its own
set gaps {}
dict for {row boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    set row_y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set row_y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$row eq "south"} {
        set row_y0 $core_y0
    } else {
        set row_y1 $core_y1
    }
    set edges [list $core_x0]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 1]
    }
    lappend edges $core_x1
    foreach {gap_x0 gap_x1} $edges {
        set width [expr {$gap_x1 - $gap_x0}]
        if {$width < 4.0} continue
        lappend gaps [list $row $gap_x0 $gap_x1 $row_y0 $row_y1 [expr {$width < 20.0 ? "channel" : "gap"}]]
    }
}

# the dense gap is the south gap that holds the most of those cells in its span along x, so that a drift of the
# placement does not move the grid or drop it; its share is reported
set dense_gap -1
set dense_count 0
set index 0
foreach gap $gaps {
    lassign $gap row gap_x0 gap_x1 row_y0 row_y1 kind
    set inside 0
    foreach x $register_xs {
        if {$x >= $gap_x0 && $x < $gap_x1} {
            incr inside
        }
    }
    if {$row eq "south" && $kind eq "gap" && $inside > $dense_count} {
        set dense_count $inside
        set dense_gap $index
    }
    incr index
}
if {$dense_gap < 0} {
    error "spares: no south gap holds a register block or front-end cell"
}
lassign [lindex $gaps $dense_gap] row gap_x0 gap_x1
puts [format "spares: dense grid in the south gap at x %.1f to %.1f um, with %d of the %d register block and\
    front-end cells" $gap_x0 $gap_x1 $dense_count [llength $register_xs]]

# group sites
# the band gets two lines of groups 30 um apart, each channel one group at mid-height, and the wide gaps a grid,
# 15 um in the dense gap and 30 um elsewhere, so that no logic cell of the band and the gaps is more than about
# 15 um from spares in either direction. Two groups a channel put eight spare flip-flops on one leaf and left the
# grade 7.6 ps short of 625 ps, so a channel keeps one, whose ends lie 42 um away.
set pitch 30.0
set dense_pitch 15.0
set sites {}
foreach fraction {0.25 0.75} {
    set y [expr {$band_y0 + $fraction * ($band_y1 - $band_y0)}]
    for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        lappend sites [list $x $y band 0]
    }
}
set index 0
foreach gap $gaps {
    lassign $gap row gap_x0 gap_x1 row_y0 row_y1 kind
    set dense [expr {$index == $dense_gap}]
    incr index
    if {$kind eq "channel"} {
        lappend sites [list [expr {($gap_x0 + $gap_x1) / 2.0}] [expr {($row_y0 + $row_y1) / 2.0}] channel 0]
        continue
    }
    set width [expr {$gap_x1 - $gap_x0}]
    set step [expr {$dense ? $dense_pitch : $pitch}]
    set columns [expr {max(1, int(floor($width / $step)))}]
    set lines [expr {max(1, int(floor(($row_y1 - $row_y0) / $step)))}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set x [expr {$gap_x0 + ($i + 0.5) * $width / $columns}]
            set y [expr {$row_y0 + ($j + 0.5) * ($row_y1 - $row_y0) / $lines}]
            lappend sites [list $x $y [expr {$dense ? "register" : "gap"}] $dense]
        }
    }
}

# each site moves to the nearest placed logic cell, so that it lies in rows that take cells, and each core spare
# flip-flop goes beside the nearest register on the core clock's ungated tree, whose leaf it joins after the tree
# is built
set anchors {}
set registers {}
foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master isBlock] || [string match TAPCELL* [$inst_master getName]]} continue
    lassign [$inst getLocation] x y
    lappend anchors [list $x $y]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $core_clock && ![string match ICG* [$inst_master getName]]} {
        lappend registers [list $x $y]
    }
}

proc nearest {anchors x y} {
    set best ""
    set best_distance 1e30
    foreach anchor $anchors {
        lassign $anchor ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $anchor
        }
    }
    return $best
}

# groups
set row_height [ord::microns_to_dbu 0.27]
set area 0.0
set cells 0
set flops [dict create core 0 lite 0]
set index 0
set kinds [dict create]
foreach site $sites {
    lassign $site x y kind lite
    lassign [nearest $anchors [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]] anchor_x anchor_y
    set group [format "spare_%02d" $index]
    dict incr kinds $kind

    set ties [dict create]
    set members {}
    foreach {level tie_master pin} {hi TIEHIx1_ASAP7_75t_L H lo TIELOx1_ASAP7_75t_L L} {
        set net [odb::dbNet_create $block ${group}_$level]
        $net setSigType SIGNAL
        set tie [odb::dbInst_create $block [master $tie_master] ${group}_tie_$level]
        [$tie findITerm $pin] connect $net
        dict set ties $level $net
        lappend members $tie
    }

    foreach {name gate_master level} $gates {
        set gate [odb::dbInst_create $block [master $gate_master] ${group}_$name]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $level]
            }
        }
        lappend members $gate
    }

    # flip-flops on the tree and chains of their domain, data tied low; the stitcher links their scan pins
    set domains [list core $core_clock core $core_clock]
    if {$lite} {
        lappend domains lite $lite_clock lite $lite_clock
    }
    set flop_index 0
    foreach {domain clock} $domains {
        set flop [odb::dbInst_create $block [master $flop_master] ${group}_${domain}_flop$flop_index]
        [$flop findITerm D] connect [dict get $ties lo]
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $clock
        dict incr flops $domain
        lappend members $flop
        incr flop_index
    }

    foreach level {hi lo} {
        [dict get $ties $level] setDoNotTouch 1
    }

    # two rows of cells from the anchor, the core flip-flops beside their register; legalization follows in the
    # placement stage
    lassign [nearest $registers $anchor_x $anchor_y] register_x register_y
    set register_offset [ord::microns_to_dbu 0.5]
    set offset 0
    set line 0
    foreach member $members {
        if {[string match *_core_flop* [$member getName]]} {
            $member setLocation [expr {$register_x + $register_offset}] $register_y
            $member setPlacementStatus PLACED
            set register_offset [expr {$register_offset + [[$member getMaster] getWidth]}]
            set area [expr {$area + [ord::dbu_to_microns [[$member getMaster] getWidth]] \
                * [ord::dbu_to_microns [[$member getMaster] getHeight]]}]
            incr cells
            continue
        }
        set width [[$member getMaster] getWidth]
        $member setLocation [expr {$anchor_x + $offset}] [expr {$anchor_y + $line * $row_height}]
        $member setPlacementStatus PLACED
        set offset [expr {$offset + $width}]
        if {$offset > [ord::microns_to_dbu 2.0]} {
            set offset 0
            incr line
        }
        if {![string match *_flop* [$member getName]]} {
            $member setDoNotTouch 1
        }
        set area [expr {$area + [ord::dbu_to_microns [[$member getMaster] getWidth]] \
            * [ord::dbu_to_microns [[$member getMaster] getHeight]]}]
        incr cells
    }
    puts [format "spares: %s %s at %.1f %.1f um" $group $kind \
        [ord::dbu_to_microns $anchor_x] [ord::dbu_to_microns $anchor_y]]
    incr index
}

puts [format "spares: %d groups (%s), %d cells, %.1f um2, %d core and %d lite flip-flops" $index \
    [join [lmap {kind n} $kinds {format "%d %s" $n $kind}] ", "] $cells $area \
    [dict get $flops core] [dict get $flops lite]]

write_db $::env(OUT)/spares.odb
write_def $::env(OUT)/spares.def
