# Conduit-ICG trial: route the clock trunks alone, ahead of every other net
#
# Not part of the build. It reads a global-routed database (IN_ODB), sources flow/drt_pre.tcl,
# which lifts the trunk guides to M6 and M7 as in the route stage, takes every other net off its
# instance pins and out of its guides, routes the trunk nets alone with the detailed router on a
# board that holds only the cells and the power grid, puts the other nets back with their guides,
# and writes OUT_ODB. The nets are taken off their instance pins rather than marked special,
# because the router crashed writing pin access for the pins of special nets, and they keep their
# ports, because it crashed reading a port with no net.
#
# Run on the eleventh layout's 5_1_grt.odb with eight threads, as the first part of a route stage:
#   PROJECT_ROOT=$PWD IN_ODB=5_1_grt.odb OUT_ODB=5_2_trunks.odb WORK_DIR=/tmp/trunks \
#     openroad -no_init -threads 8 -exit runs/trials/trunk_first.tcl
# The trunk route took 14 minutes with 742, 12, 4 and 0 violations after its passes, and
# scripts/clock_wires.tcl on the result found 252 problems: 238 um of clk_core trunk on M2 to M5
# more than one gcell pitch from a pin (110.6 um one to two gcells, 76.0 two to four, 19.0 four to
# eight, 32.3 over eight), against 199.4 um on the eleventh layout, whose trunks were routed with
# every other net. With no signal wire on the board the router still leaves the guides beside
# the pins, so signal wires over the pins are not what sends the trunks down, and the trial was
# not taken into the flow (runs/signoff_lanes2.rst, section Trial: clock trunks routed first).
read_db $::env(IN_ODB)
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
file mkdir $::env(WORK_DIR)
set block [ord::get_db_block]
set guide_file $::env(WORK_DIR)/lifted.guide
write_guides $guide_file
set trunk_names {}
foreach net [::conduit_trunk_nets] {
  dict set trunk_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunk_names [$net getName]]} continue
  set iterms [$net getITerms]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  lappend held [list $net $iterms]
}
puts "trunk_first: [dict size $trunk_names] clock trunk nets routed alone first, [llength $held] nets held back"
detailed_route -output_drc $::env(WORK_DIR)/trunks_drc.rpt -droute_end_iter 64 -verbose 1
foreach entry $held {
  lassign $entry net iterms
  foreach iterm $iterms {
    $iterm connect $net
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
read_guides $guide_file
write_db $::env(OUT_ODB)
puts "trunk_first: [llength $held] nets put back with their guides"
