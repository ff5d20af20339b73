# usage: sta -exit scripts/view_timing.tcl, with VIEWS (a database's view folder), MODE, CORNER, VIEW_LIBERTY and
# REPORT in the environment
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner a session, from the view files alone
set corners [list $corner]
source [file dirname [info script]]/view_libraries.tcl
read_verilog $::env(VIEWS)/sre.v
link_design sre

# the SDC must read without a message, since a pattern that matches nothing is only a warning
sta::redirect_string_begin
set failed [catch { read_sdc $::env(VIEWS)/sre_${mode}_$corner.sdc } message]
set messages [sta::redirect_string_end]
if {$failed || $messages ne ""} {
    puts $messages
    error "$::env(VIEWS)/sre_${mode}_$corner.sdc did not read cleanly: $message"
}
read_spef $::env(VIEWS)/sre.spef

# analysis as sign-off sets it
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set line [format "%s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
report_checks -path_delay min -format full_clock_expanded -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
set file [open $::env(REPORT) w]
puts $file $line
close $file
puts "view timing: $line"
