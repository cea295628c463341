# Conduit-ICG clock tree, after the tree

# Hang the macro clock pins on a branch of their own, ahead of the registers that drive them (R8)
source $::env(FLOW_DIR)/repair_timing.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
::conduit_macro_branch

# Keep the tree before any repair, for the clock report
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Time ports from the built tree, then repair by corner
::conduit_repair_timing placement

detailed_placement
check_placement -verbose
global_connect
