# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(SME_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
