# Conduit-ICG global route, before routing

# Keep clock nets on M6 and M7
# Register and macro clock pins are reached by via stacks, so the trunks of both trees stay on
# the two layers above the M5 straps.
set_routing_layers -clock M6-M7

# Repair timing by corner
# The stock stage repairs with the derates of the constraints that it loaded, which are the slow
# corner's, so its repair is replaced by the one of the clock tree stage.
source $::env(FLOW_DIR)/repair_timing.tcl
rename ::repair_timing_helper ""
proc ::repair_timing_helper {args} {
  ::conduit_repair_timing global_routing
}
