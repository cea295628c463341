# Conduit-ICG detailed route, last pass: every other net, around the FIXED clock trunks
#
# It loads 5_2_trunks_repaired.odb, written by the trunk repair pass (flow/drt_trunks_repair.tcl)
# after the trunk pass (flow/drt_trunks.tcl), and then runs the flow's
# own detailed route script, whose load of 5_1_grt.odb does nothing once a design is loaded. That
# script routes, repairs antennas and writes 5_2_route.odb as in the flow's 5_2_route step. The
# router keeps the FIXED trunk wires as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trunks_repaired.odb 5_1_grt.sdc
source $::env(SCRIPTS_DIR)/detail_route.tcl
