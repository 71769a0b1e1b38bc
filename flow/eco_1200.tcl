# LAST REPAIRS OF THE 1.2 GHZ GRADE ON ITS ROUTED DATABASE
# As the 1.067 GHz part's ECO stage (flow/eco.tcl), with the grade's Vt order: setup with LVT first, Vt recovery on
# the extracted wires, then hold. The stage always runs recovery, since the routed wires leave more slack than the
# estimates of the earlier repairs. A cell that only took another Vt keeps its footprint and pins, and its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(DESIGN_DIR)/modes.tcl
source $::env(DESIGN_DIR)/vt_repair.tcl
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
sme_vt_mix "ECO, before repair"

# MOVABLE CELLS
# Cells that the repair leaves alone stay where they are, so only new and resized cells move.
set places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc footprint {master} {
  return [regsub {_(R|L|SL)$} $master {}]
}
proc unchanged {inst places} {
  if {![dict exists $places $inst]} {
    return 0
  }
  lassign [dict get $places $inst] master location
  return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]}]
}
remove_fillers
global_route -start_incremental

# REPAIR
repair_design
sme_repair_setup 0
sme_recover_vt $::env(SME_RECOVERY_MARGIN) "ECO"
sme_vt_mix "ECO, after recovery"
# Hold is repaired only where an end misses the margin. Where none does, the repair would still pad ends that meet
# it narrowly, some 250 buffers on the first routed database, which the extracted wires do not call for.
if {[dict get $before hold] > 0} {
  repair_timing -hold -setup_margin 0 -hold_margin $::hold_margin -verbose
}
sme_hold_classes "ECO"
foreach inst [[ord::get_db_block] getInsts] {
  if {[unchanged $inst $places]} {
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
  if {[unchanged $inst $places]} {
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
utl::report "ECO: failing after: [violations]"
sme_vt_mix "ECO, final"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
