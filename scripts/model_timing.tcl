# usage: sta -exit scripts/model_timing.tcl, with KIND (model or flat), DATABASE, VIEWS (the database's view folder),
# CORNER, WRAPPER, SDC (the wrapper's constraints), PORT_SPEF (flat only), VIEW_LIBERTY and REPORT in the environment
set kind $::env(KIND)
set corner $::env(CORNER)
set views $::env(VIEWS)

# the kit at one corner, which the wrapper's SDC names for the SRAM derates on both sides
set corners [list $corner]
source [file dirname [info script]]/view_libraries.tcl

# link, constraints and parasitics must pass without a message, since a port missing from the model or a pattern
# that matches nothing is only a warning
proc quietly {what script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } message]
    set messages [sta::redirect_string_end]
    if {$failed || [string trim $messages] ne ""} {
        puts $messages
        error "$what did not pass cleanly: $message"
    }
}

# the block as its model or as its netlist, inside the same wrapper
if {$kind eq "model"} {
    read_liberty -corner $corner $views/sre_$corner.lib
} elseif {$kind eq "flat"} {
    read_verilog $views/sre.v
} else {
    error "KIND must be model or flat, not $kind"
}
read_verilog $::env(WRAPPER)
quietly "link of sre_wrapper" { link_design sre_wrapper }
quietly $::env(SDC) { read_sdc $::env(SDC) }

# OpenSTA keeps the parasitics of a port net on the instance's inner net but times the port net as the wrapper's
# net, so the port nets are read again as nets of the wrapper
if {$kind eq "flat"} {
    quietly $views/sre.spef { read_spef -path u_sre $views/sre.spef }
    quietly $::env(PORT_SPEF) { read_spef $::env(PORT_SPEF) }
}

# analysis as sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst setup and hold slack through each data port, and the number of cells that the port reaches. OpenSTA gives
# an input that the block leaves unconnected a slack against 0, so a port that reaches no cell of the block gets no
# figure.
set lines [list "model timing $kind $::env(DATABASE) $corner"]
set ports [dict create]
foreach object [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port in {clk_core s_axil_aclk}} {
        continue
    }
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set cells [llength [get_fanout -from $object -flat -only_cells]]
    } else {
        set cells [llength [get_fanin -to $object -flat -only_cells]]
    }
    set figures {}
    foreach property {slack_max slack_min} {
        set slack [get_property $object $property]
        if {![string is double -strict $slack]} {
            error "$port: $property is $slack"
        }
        lappend figures [expr {abs($slack) > 1e20 || $cells < 2 ? "none" : [format %.3f $slack]}]
    }
    lappend lines "port $port $direction setup [lindex $figures 0] hold [lindex $figures 1] cells $cells"
}
lappend lines end
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts "model timing: $kind $::env(DATABASE) $corner, [expr {[llength $lines] - 2}] ports"
