# Conduit-ICG trial: route the clock trunks that leave M6 and M7 again
#
# Not part of the build. It reads a routed database (IN_ODB), takes every clock trunk net with
# wire on M2 to M5 farther than one gcell pitch from all of the net's pins, deletes that net's
# wire, keeps its guides (lifted to M6 and M7 by flow/drt_pre.tcl, which is sourced for its net
# walk and changes nothing on a lifted database), routes the design again with the detailed
# router, which keeps the other nets' wires, and writes OUT_ODB.
#
# Run on the fifth layout's 5_2_route.odb with four threads:
#   PROJECT_ROOT=$PWD IN_ODB=5_2_route.odb OUT_ODB=5_2_reroute.odb \
#     openroad -no_init -threads 4 -exit runs/trials/trunk_reroute.tcl
# It took 152 nets, ran 59 minutes with a peak of 28 GiB and ended with 0 violations, and
# scripts/clock_wires.tcl found 337 problems on the result against 298 before
# (runs/signoff_lanes2.rst, section Clock trunks routed again). The router again leaves the guides
# near pins: trunk wire off M6 and M7 more than one gcell pitch from a pin grew from 376 um to
# 431 um, so the trial was not taken into the flow.
read_db $::env(IN_ODB)
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set bad {}
foreach net [::conduit_trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]; lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set far 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} { set last {}; continue }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $p x y
      set layer [[$decoder getLayer] getName]
      if {[llength $last] && $layer ni {M6 M7}} {
        set best ""
        foreach box $boxes {
          lassign $box l b r t
          set d 0
          foreach {px py} [list {*}$last $x $y] { set d [expr {max($d, $l-$px, $px-$r, $b-$py, $py-$t)}] }
          if {$best eq "" || $d < $best} { set best $d }
        }
        if {$best > $pitch} { set far 1 }
      }
      set last [list $x $y]
    }
  }
  if {$far} { lappend bad $net }
}
puts "reroute: [llength $bad] trunk nets leave M6 and M7 away from their pins"
foreach net $bad {
  odb::dbWire_destroy [$net getWire]
}
set t0 [clock seconds]
detailed_route -droute_end_iter 64 -verbose 1
puts "reroute: detailed_route took [expr {[clock seconds]-$t0}] s"
write_db $::env(OUT_ODB)
