source [file dirname [info script]]/libraries.tcl
read_db $::env(OUT)/scan.odb
source [file dirname [info script]]/constraints.tcl

set_routing_layers -signal M2-M7 -clock M2-M7

# placement bounds of a configuration that sets them
if {[info exists ::env(PLACE_BOUNDS)]} {
    source $::env(PLACE_BOUNDS)
}
global_placement -timing_driven -density 0.65

write_db $::env(OUT)/global.odb
write_def $::env(OUT)/global.def
