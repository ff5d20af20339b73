set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# macros, cells and signal wires at 0.8 um a pixel, the supply mesh above M7 left out
save_image -resolution 0.8 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(IMAGE)
