# Words: source list (design.json order, one file a line), SDC, output folder.
lassign $argv source_list sdc_file out_dir
set top sme
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Logic maps to RVT with LVT where a path needs it. SLVT is left to repair after placement, so that the
# closed database can still reach the cell mix of the Vt budget.
set_thread_count $::env(NUM_CORES)
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_64x256.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef

# BARRED CELLS
# DFFHQx4 has no scan twin, and scan flops appear only where the scan step puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that sign-off can pair the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
foreach line [split [string trim [read [set channel [open $source_list]]]] "\n"] {
  lappend sources [string trim $line]
}
close $channel
read_rtl -top $top {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_reference $out_dir/$top.ref.v
write_register_record $out_dir/$top.registers.tsv

# REPORTS
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_estimate > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt

set macros [get_cells -filter {is_macro == true}]
set cells [get_cells -filter {is_macro == false}]
set area 0.0
set flavours {R 0 L 0 SL 0}
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
  dict incr flavours [lindex [split [get_property $cell ref_name] _] end]
}
set summary [open $out_dir/$top.summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "flops [llength [get_cells -filter {ref_name =~ DFF* || ref_name =~ SDF*}]]"
puts $summary "clock_gates [llength [get_cells -filter {ref_name =~ ICG*}]]"
puts $summary "macros [llength $macros]"
puts $summary "cell_area_um2 [format %.2f $area]"
dict for {flavour count} $flavours {
  puts $summary "cells_${flavour}VT $count"
}
close $summary
