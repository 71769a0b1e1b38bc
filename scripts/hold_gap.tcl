source $::env(SCRIPTS_DIR)/load.tcl
load_design sme.odb sme.sdc
source $::env(DESIGN_DIR)/modes.tcl

# PARASITICS
# Wires as each repair sees them. The tree stage estimates them from the placement, the global route stage from its
# routes, and the ECO stage reads the extracted wires of the routed block.
set estimate $::env(SME_GAP_ESTIMATE)
switch $estimate {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    global_route -congestion_report_file [file dirname $::env(SME_GAP_TABLE)]/congestion.rpt
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  extraction {
    foreach scene [sta::scenes] {
      read_spef -corner [$scene name] $::env(SME_GAP_SPEF)
    }
  }
  default {
    puts stderr "hold_gap: no estimate named $estimate"
    exit 1
  }
}

# HOLD ENDS AT THE FAST CORNER
# One row for the worst hold path into every end, in each mode's fast scene.
set table [open $::env(SME_GAP_TABLE) w]
puts $table [join {estimate mode scene check endpoint slack_ps startpoint clock cell macro} \t]
set fast_scenes 0
foreach scene [sta::scenes] {
  set name [$scene name]
  if {![regexp {(^|_)fast$} $name]} {
    continue
  }
  incr fast_scenes
  set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
  set ends [find_timing_paths -path_delay min -scenes $name -group_path_count 100000000]
  if {![llength $ends]} {
    puts stderr "hold_gap: no hold path in scene $name"
    exit 1
  }
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      set cell port
      set macro 0
    } else {
      set instance [$pin instance]
      set cell [get_name [$instance cell]]
      set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    }
    set clock [$end target_clk]
    puts $table [join [list $estimate $mode $name [$end check_role] [get_full_name $pin] \
      [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name [$end startpoint]] \
      [expr {$clock eq "NULL" ? "" : [get_name $clock]}] $cell $macro] \t]
  }
  puts "hold_gap: $estimate, scene $name of mode $mode: [llength $ends] hold ends"
}
close $table
if {$fast_scenes != 2} {
  puts stderr "hold_gap: $fast_scenes fast scenes, where both modes should have one"
  exit 1
}
