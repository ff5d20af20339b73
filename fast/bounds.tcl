set block [ord::get_db_block]

proc bound {name box patterns {excluded {}}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        set kept 0
        foreach pattern $excluded {
            if {[string match $pattern $inst_name]} {
                set kept 1
            }
        }
        if {$kept} continue
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "bounds: no cell matches $patterns"
    }
    puts [format "bounds: %s holds %d cells in %s um" $name $count $box]
}

# corrected-stream output
# the head register and the queue's control sit beside their pins on the east edge, where no macro stands. At
# 625 ps the head's port paths (300 ps out, and the ready's 270 ps in to the head's clock gate and the queue
# count) leave no time for the 230 um from the middle of the die, while the head's load from the queue is a
# full-cycle path. The queue's entries stay with the stripe word that also loads them.
bound corrected_stream {338.0 70.0 366.0 130.0} {u_front.u_out.*} {u_front.u_out.g_queue*}

# estimator cells
# each half-beat's bin registers select the pairs of all eight subset trees, and those paths are the estimator's
# longest, while the paths from the front store that loads the registers have slack to spare. So the registers
# sit in a box beside the trees in the south-centre gap, and the trees gather round it. The box takes no other
# cell, so it is kept small: 24 um square, about eight times the registers' 71 um2.
bound estimator_cells {160.0 60.0 184.0 84.0} {u_em.cell_bins*}
