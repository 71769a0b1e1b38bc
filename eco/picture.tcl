set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SME_DEF)
set block [ord::get_db_block]

# CHANGED CELLS AND NETS
# The spare gates that the ECO joined are marked in one colour, the cells whose pins it moved in a second, and
# the nets routed again in a third.
set table [open $::env(SME_ECO_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] kind gate spare
  if {$kind eq "tie"} {
    gui::highlight_inst $gate 1
  } else {
    gui::highlight_inst $spare 0
  }
}
close $table
set nets [open $::env(SME_ECO_NETS)]
while {[gets $nets name] >= 0} {
  if {[$block findNet $name] ne "NULL"} {
    gui::highlight_net $name 2
  }
}
close $nets
foreach name {u_ahb.u_held_gate.u_icg} {
  gui::highlight_inst $name 1
}

# The picture shows the corner of the die that holds the slave and the spare clusters around it, with the wires
# of unchanged nets left out.
set layers {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  lappend layers -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(SME_IMAGE_RESOLUTION)] ? $::env(SME_IMAGE_RESOLUTION) : 0.05}]
save_image -area $::env(SME_IMAGE_AREA) -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  \
  -display_option {Nets/Ground false} -display_option {Rows/asap7sc7p5t false} {*}$layers $::env(SME_IMAGE)
