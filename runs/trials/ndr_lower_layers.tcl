# Conduit-ICG trial: the clock tree's double spacing kept on M6 and M7 only
#
# Not part of the build. A detailed route hook in place of flow/drt_pre.tcl: it sources that hook
# and then sets the spacing of every layer rule on M1 to M5 of the tree builder's non-default
# rules (CTS_NDR_*, double spacing on 138 trunk nets) to the layer's own spacing, so that the
# trunk nets keep double spacing on M6 and M7 only. The eighth layout's trunk nets with that rule
# had wire more than one gcell from a pin at 21% of their pins, the others at 12%.
#
# Run on a copy of the eighth layout's work folder (its 5_1_grt.odb and 5_1_grt.sdc, objects and
# settings) with the flow's own settings and eight threads, by ORFS's do-5_2_route with
#   PRE_DETAIL_ROUTE_TCL=runs/trials/ndr_lower_layers.tcl WORK_HOME=<copy> NUM_CORES=8
# It set 335 layer rules, took 53 minutes 48 seconds (peak 30.2 GB) and ended with 0 violations,
# 510,426 um of wire and 977,454 vias. scripts/clock_wires.tcl on its 5_2_route.odb found 233
# problems against 245, and 205.8 um of clk_core trunk on M2 to M5 more than one gcell from a pin
# against 213.4 um (runs/signoff_lanes2.rst, section Trial: double spacing on M6 and M7 only).
# The gain is within what a new route moves, so the trial was not taken into the flow.
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
set tech [ord::get_db_tech]
set changed 0
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setSpacing [$layer getSpacing]
    incr changed
  }
}
puts "trial: $changed non-default layer rules on M1 to M5 set to the layer's own spacing"
