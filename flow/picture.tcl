set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# cells and macros without wires or straps, at a scale where the cells still show
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Layers/M1 true} \
    -display_option {Nets/* false} -display_option {Instances/Physical/* false} $::env(IMAGE)
