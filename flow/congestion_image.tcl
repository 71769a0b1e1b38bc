set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SME_DEF)

# WIRE DENSITY
# The wire density that the placement implies (RUDY), in 2.7 um bins, over the placed cells. The routing cells
# that the router's own report names as over capacity are counted and listed in the run record.
set report [open $::env(SME_CONGESTION)]
set cells [regexp -all {bbox = } [read $report]]
close $report
puts "Congestion picture: the router's report names $cells routing cells over capacity"

gui::set_heatmap RUDY GridX 2.7
gui::set_heatmap RUDY GridY 2.7
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
set resolution [expr {[info exists ::env(SME_IMAGE_RESOLUTION)] ? $::env(SME_IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Rows/asap7sc7p5t false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $::env(SME_IMAGE)
exit
