set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# slow corner for setup and hold, fast corner for hold, LVT ahead of SLVT in each
# the SRAM views are typical only and serve both corners
define_corners slow fast
foreach {corner flavor} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${flavor}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# hold repair margin
# the ECO raises the hold uncertainty from 5 to 10 ps, so endpoints repaired with 5 ps in hand need no ECO cell,
# and 5 ps also covers the few ps by which fast-corner hold on estimated wires reads better than on extracted ones
set hold_margin 5.0
