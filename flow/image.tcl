# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(IMAGE_DEF)

# Hide the supply nets so that the cells show
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(IMAGE_PNG)
