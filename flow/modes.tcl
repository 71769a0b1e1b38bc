# FUNCTIONAL MODE
# Port budgets count from the mean arrival at the registers, so the constraints are read again against the tree
# as it stands. Naming the session's mode func clears what the step loaded.
set_mode func
set ::clock_tree_built 1
source $::env(SME_SDC)

# SHIFT MODE
# Shift mode times paths that func never does, such as rst_n straight into the synchronous resets of the core
# flops with no minimum input delay. It gets scenes at both corners, and repairs then work on both modes at once.
read_sdc -mode shift $::env(SME_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
