source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(DESIGN_DIR)/modes.tcl
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_eco_start.spef
}

# WHAT IS LEFT
# Every scene of both modes counts, on the extracted wires of the routed database. A hold end counts below
# SME_ECO_HOLD_MARGIN, which covers the gap from this extraction to sign-off's, and is repaired up to it.
set ::hold_margin $::env(SME_ECO_HOLD_MARGIN)
proc violations {} {
  set found [dict create]
  foreach {side kind limit} [list max setup 0 min hold $::hold_margin] {
    dict set found $kind [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max $limit]]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  return $found
}
set before [violations]
utl::report "ECO: failing before: $before"

if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  utl::report "ECO: nothing is left to repair"
} else {
  # MOVABLE CELLS
  # Cells that the repair leaves alone stay where they are, so only new and resized cells move.
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental

  # REPAIR
  # Slew and capacitance first, then setup and hold at both corners of both modes.
  repair_design
  repair_timing -setup_margin 0 -hold_margin $::hold_margin -verbose
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # WIRES OF CHANGED NETS
  # Nets whose cells were added, resized or moved lose their wires and are routed again.
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  dict for {net _} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/eco.spef
  }
  set after [violations]
  utl::report "ECO: failing after: $after"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
