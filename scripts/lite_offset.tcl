# usage: sta -exit scripts/lite_offset.tcl, with VIEWS (a database's view folder), CORNER, VIEW_LIBERTY, OFFSETS
# (arrivals of s_axil_aclk against clk_core at the pins, in ps, later positive) and REPORT in the environment
#
# Worst setup and hold slack of the register paths between the two functional clocks, from the view files alone,
# with the AXI4-Lite clock's pin arriving at each offset from the core clock's. Only paths that start at a register
# count: port paths are referenced to the arrival at a register of their own clock, so they move with their clock.
set corner $::env(CORNER)

# one corner a session, from the view files alone, as scripts/view_timing.tcl reads them
set corners [list $corner]
source [file dirname [info script]]/view_libraries.tcl
read_verilog $::env(VIEWS)/sre.v
link_design sre
sta::redirect_string_begin
set failed [catch { read_sdc $::env(VIEWS)/sre_func_$corner.sdc } message]
set messages [sta::redirect_string_end]
if {$failed || $messages ne ""} {
    puts $messages
    error "$::env(VIEWS)/sre_func_$corner.sdc did not read cleanly: $message"
}
read_spef $::env(VIEWS)/sre.spef
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set lines {}
foreach offset $::env(OFFSETS) {
    set_clock_latency -source $offset [get_clocks lite_clk]
    foreach {from to} {lite_clk core_clk core_clk lite_clk} {
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] \
                -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                error "no $check path from $from registers to $to at offset $offset"
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set line [format "offset %s %s %s->%s %s slack %.3f from %s to %s" $offset $corner $from $to $check \
                $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            lappend lines $line
            puts "lite offset: $line"
        }
    }
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
