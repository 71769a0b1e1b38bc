set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SME_DEF)

# The supply grid and the rows would hide the cells.
set resolution [expr {[info exists ::env(SME_IMAGE_RESOLUTION)] ? $::env(SME_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Rows/asap7sc7p5t false} $::env(SME_IMAGE)
