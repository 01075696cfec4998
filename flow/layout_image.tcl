# Layout picture from the final DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(GDC_DEF)

# Supply mesh and the wires on M4 to M7 hidden, so that the memories and the
# placement show through the lower wires
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
  $::env(GDC_IMAGE)
