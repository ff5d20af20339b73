source [file dirname [info script]]/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design sre
source [file dirname [info script]]/constraints.tcl
set block [ord::get_db_block]

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_ram\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match the wrapper $wrapper"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[width_of $inst] * [height_of $inst]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# macro pairs by row, west to east
# the first macro of each pair is mirrored, so that the pin edges of both face the channel between them
set north_pairs {
    {u_bin_a0 u_bin_b0} {u_bin_a1 u_bin_b1} {u_bin_a2 u_bin_b2}
    {u_post_e0 u_post_o0} {u_post_e1 u_post_o1} {u_post_e2 u_post_o2}
    {u_fifo0 u_fifo1}
}
set south_west_pairs {{u_stripe_mem u_ext0} {u_ext1 u_ext2} {u_ext3 u_ext4}}
set south_east_pairs {{u_sign0 u_sign1} {u_sign2 u_sign3} {u_chk0 u_chk1}}

# the east end is kept free of macros for the corrected-stream output
set east_end 30.0
set least_channel 8.0
set north_macro_width 0.0
foreach pair $north_pairs {
    foreach wrapper $pair {
        set north_macro_width [expr {$north_macro_width + [width_of [find_macro $wrapper]]}]
    }
}

# outline
# the outline was fixed at rtl freeze, from the frozen netlist at 62% utilization in a 1.6:1 rectangle,
# so that a later netlist places into the same die
set core_width 364.77
set core_height 227.88
set site_width 0.054
set row_width [expr {$north_macro_width + [llength $north_pairs] * $least_channel + $east_end}]
if {$core_width < $row_width} {
    error "floorplan: the north row needs [format %.2f $row_width] um of the [format %.2f $core_width] um core"
}

# the margin is a whole number of sites, rows and M4 tracks, so that macros on that grid sit on pin tracks
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
# pairs stand 0.54 um apart back to back, where the M4 supply pins of one would otherwise come within the wide
# metal spacing of the other's obstruction (the router found 4,074 such markers with pairs abutting)
set pair_gap 0.54
set channel [expr {($core_right - $east_end - $core_left - $north_macro_width
    - ([llength $north_pairs] - 1) * $pair_gap) / [llength $north_pairs]}]
puts [format "floorplan: pin channels %.2f um wide" $channel]
set track 0.048

proc place_pair {pair x y_of} {
    global channel site_width core_left
    lassign $pair mirrored plain
    set left [find_macro $mirrored]
    set right [find_macro $plain]
    set x [expr {$core_left + [snap_up [expr {$x - $core_left}] $site_width]}]
    place_macro -macro_name [$left getName] -location [list $x [{*}$y_of $left]] -orientation MY -exact
    set x [expr {$x + [width_of $left] + $channel}]
    set x [expr {$core_left + [snap_up [expr {$x - $core_left}] $site_width]}]
    place_macro -macro_name [$right getName] -location [list $x [{*}$y_of $right]] -orientation R0 -exact
    $left setPlacementStatus FIRM
    $right setPlacementStatus FIRM
    expr {$x + [width_of $right]}
}

proc north_y {inst} {
    global core_top track
    snap [expr {$core_top - [height_of $inst]}] $track
}

proc south_y {inst} {
    global core_bottom
    return $core_bottom
}

set x $core_left
foreach pair $north_pairs {
    set x [expr {[place_pair $pair $x north_y] + $pair_gap}]
}
set x $core_left
foreach pair $south_west_pairs {
    set x [expr {[place_pair $pair $x south_y] + $pair_gap}]
}
set gap_left [expr {$x - $pair_gap}]

# the south-east pairs end where the north row ends, which leaves the gap for the axi4-lite front end,
# the sequencer and the clock entry at the south centre
set pair_width [expr {2 * [width_of [find_macro u_sign0]] + $channel + $pair_gap}]
set x [expr {$core_right - $east_end - [llength $south_east_pairs] * $pair_width + $pair_gap}]
set gap_right $x
foreach pair $south_east_pairs {
    set x [expr {[place_pair $pair $x south_y] + $pair_gap}]
}
puts [format "floorplan: south gap from %.1f to %.1f um" $gap_left $gap_right]

# rows and taps
# a halo of rows is kept free round every macro
set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# the band between the macro rows gives the stream ports their edges, the south gap the rest
set band_bottom [expr {$core_bottom + [height_of [find_macro u_stripe_mem]] + $halo_y}]
set band_top [expr {[north_y [find_macro u_bin_a0]] - $halo_y}]
set band [format "%.2f-%.2f" $band_bottom $band_top]
set read_ports [get_ports {s_axis_rd_*}]
set corrected_ports [get_ports {m_axis_cd_*}]
set south_ports [get_ports {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_aresetn irq rst_core_n scan_*}]
set_io_pin_constraint -pin_names $read_ports -region left:$band
set_io_pin_constraint -pin_names $corrected_ports -region right:$band
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" $gap_left $gap_right]
set middle [expr {($gap_left + $gap_right) / 2}]
set_io_pin_constraint -pin_names [get_ports {clk_core s_axil_aclk}] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]]
place_pins -hor_layers M4 -ver_layers M5

# pins of a configuration that takes them from another layout
if {[info exists ::env(PIN_SETTINGS)]} {
    source $::env(PIN_SETTINGS)
}

write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def
