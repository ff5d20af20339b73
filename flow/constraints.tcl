read_sdc $::env(SDC)

# shift paths are timed at the core clock in the flow, so that hold repair covers them too
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl

# barred cells
# the stock bars on the smallest sizes ease routing, DFFHQx4 has no scan twin, the full adder's sum output is
# slow, and the HB delay cells serve hold
set barred {}
foreach cell [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* FAx1* ICG* DFFASRHQN*}] {
    if {![string match HB* [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred

# repair settings of a configuration that sets them
if {[info exists ::env(REPAIR_SETTINGS)]} {
    source $::env(REPAIR_SETTINGS)
}
