# ===========================================================================
# clock_picture.tcl  Clock tree wiring of a routed level
# ===========================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Only the clock nets' wires are drawn, over the cells and macros.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Reset false} \
  -display_option {Nets/Clock true} \
  $::env(IMAGE_FILE)
