# ----------------------------------------------------------------------------
# picture.tcl : layout picture of the routed design
# ----------------------------------------------------------------------------

source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply mesh, which would hide them
save_image -width $picture_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_FILE)
