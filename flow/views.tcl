set_thread_count $::env(THREADS)

# abstract
# signal and supply pins keep their shapes, and every layer that the block uses is blocked over the whole die
if {[info exists ::env(LEF)]} {
    read_db $::env(LAYOUT)/final.odb
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    exit
}

# timing model from the view netlist's database, the view parasitics and the corner's functional view SDC
# one corner a session, since with several loaded the fast model takes the slow corner's clock-to-output
set corner $::env(CORNER)
set corners [list $corner]
source $::env(LIBRARIES)
read_db $::env(LAYOUT)/final.odb

# the SDC has no driving cell, so that no arc counts the clock port's driver
read_sdc $::env(SDC)
read_spef $::env(SPEF)

if {[info exists ::env(MODEL_SETTINGS)]} {
    source $::env(MODEL_SETTINGS)
}
write_timing_model -library_name sre_$corner -cell_name sre $::env(LIBERTY)
puts "views: $corner timing model written"
