source $::env(SCRIPTS_DIR)/load.tcl
# The written constraints name the slow library's driver, which a fast session lacks.
load_design 6_final.odb 6_model.sdc
set views $::env(SME_VIEWS)
set corner $::env(CORNERS)
set label [dict get {slow ss fast ff} $corner]

# CONSTRAINTS
# The functional constraints without the input drivers: a timing model would otherwise count the clock port's
# driving cell into every arc, and the top would read hold from the block some 25 ps too well.
set_mode func
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/6_model.sdc

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/sme_$label.spef
read_spef $views/sme_$label.spef

# TIMING MODEL
# This session holds one corner alone, so the model carries that corner's clock-to-output and checks.
write_timing_model -library_name sme_$label -cell_name sme $views/sme_$label.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sme.lef
}
