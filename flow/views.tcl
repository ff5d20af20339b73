set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# abstract
# signal and supply pins keep their shapes, and every layer that the block uses is blocked over the whole die
if {[info exists ::env(LEF)]} {
    read_db $::env(LAYOUT)/final.odb
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    exit
}

# one corner a session
# with several corners loaded, the fast model takes the slow corner's minimum period
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(LAYOUT)/final.odb

# functional constraints on the extracted layout
# the SDC has no driving cell, so that no arc counts the clock port's driver
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT)/final.spef

write_timing_model -library_name sre_$corner -cell_name sre $::env(LIBERTY)
puts "views: $corner timing model in $::env(LIBERTY)"
