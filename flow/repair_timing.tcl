# Conduit-ICG timing repair by corner

# OpenSTA keeps one set of derates for every corner, so with the slow corner's set (aging) the fast
# corner's capture clocks would be 11% late and hold repair would fix misses that the fast corner
# does not have. Hold is therefore repaired with the constraints read in the fast corner's view and
# setup in the slow corner's view, and the session is left in the slow corner's view.
proc ::conduit_read_view {role parasitics} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -$parasitics
}

proc ::conduit_repair_timing {parasitics} {
  # Free the delay cells for hold repair
  # The platform bars every *xp* cell, which takes the HB delay cells too, and a hold fix with
  # plain buffers needs about three cells for each one of these.
  foreach cell [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}] {
    unset_dont_use $cell
  }
  set setup_margin {}
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} { set setup_margin [list -setup_margin $::env(SETUP_SLACK_MARGIN)] }

  # Repair hold, fast view
  ::conduit_read_view fast $parasitics
  report_worst_slack -min -digits 1
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Repair setup, slow view
  ::conduit_read_view slow $parasitics
  report_worst_slack -max -digits 1
  repair_timing -setup {*}$setup_margin -verbose

  # Repair hold that setup repair moved
  ::conduit_read_view fast $parasitics
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  report_worst_slack -min -digits 1

  ::conduit_read_view slow $parasitics
  report_worst_slack -max -digits 1
}
