set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# cells and macros over the supply mesh, without the routing layers' clutter
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
save_image -resolution 0.4 $::env(IMAGE)
