# Conduit-ICG clock tree, after the tree

# Keep the tree before any repair, for the clock report
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Time ports from the built tree, then repair by corner
source $::env(FLOW_DIR)/repair_timing.tcl
::conduit_repair_timing placement

detailed_placement
check_placement -verbose
global_connect
