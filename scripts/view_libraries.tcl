set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# the kit's cells at each corner, LVT ahead of SLVT, and the typical-only SRAM views at all of them.
# The sequential cells come from the copies in VIEW_LIBERTY, whose clock gates keep their clock arc with the test
# enable at 1. With the kit's own condition on that arc, OpenSTA passes no clock through a gate in shift mode.
suppress_msg 1140 1212
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set folder [expr {$group eq "SEQ" ? $::env(VIEW_LIBERTY) : $lib_dir}]
            foreach lib [lsort [glob $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
