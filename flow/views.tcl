source $::env(SCRIPTS_DIR)/load.tcl
# The written functional constraints without the input drivers: a timing model would otherwise count the clock
# port's driving cell into every arc, and the top would read hold from the block some 25 ps too well.
load_design 6_final.odb 6_model.sdc
set views $::env(SME_VIEWS)
set corner $::env(CORNERS)
set label [dict get {slow ss fast ff} $corner]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sme_$label.spef
read_spef $views/sme_$label.spef

# TIMING MODEL
# This session holds one corner alone, so the model carries that corner's clock-to-output and checks.
write_timing_model -library_name sme_$label -cell_name sme $views/sme_$label.lib

# CLOCK INSERTION
# Each clock's port delays count from one register clock pin near the mean arrival of its tree. Its arrival at
# this corner is the insertion delay that the model's arcs hold.
set handle [open $::env(RESULTS_DIR)/6_model.sdc]
set references [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $handle
set table [open $views/sme_${label}_clocks.tsv w]
puts $table "clock\treference_pin\tearly_ps\tlate_ps"
dict for {clock name} $references {
  set pin [get_pins $name]
  puts $table [format "%s\t%s\t%.3f\t%.3f" $clock $name [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
}
close $table

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sme.lef
}
