# usage: gatesyn tools/synth.tcl OUT_DIR SDC TOP SOURCES..
lassign $argv out_dir sdc top
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set_thread_count $threads

# slow corner, LVT ahead of SLVT, macros last
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_2*.lib*]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib]

# wires and cell sizes
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
flow_source $platform/setRC.tcl

# barred cells
# the stock bars on the smallest sizes ease routing, DFFHQx4 has no scan twin, and scan flip-flops come
# from the scan step; the HB delay cells stay free for hold repair. The full adder cell is barred too: its
# slow sum output left the estimator's adder trees 31 ps short after placement, and 11 ps over without it.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* FAx1*]
unset_dont_use [list HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*]

# registers as written, storing the RTL's polarity, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constant outputs (the scan outputs before stitching) get a plain buffer, not the smallest delay cell
set_port_buffer BUFx2_ASAP7_75t_L

# units are optimised across their borders and kept only for the names of their cells
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the RTL's clock gates stay as instantiated, also one whose enable synthesis could prove constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# a configuration may ask for more effort
if {[info exists env(SYNTH_EFFORT)]} {
    synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/sre.v
