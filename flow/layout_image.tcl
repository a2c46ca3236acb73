# Layout picture

# Read the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fakeram7_*.lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells and macros without the supply grid
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_IMAGE)
