# usage: openroad -exit scripts/view_spef.tcl, with DEF and SPEF in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# via resistances from the platform's RC settings, since the technology LEF gives the cut layers none
set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
set via_line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)}
foreach {line via resistance} [regexp -all -inline -line $via_line $settings] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000 * $resistance}]
}

# the kit's one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
