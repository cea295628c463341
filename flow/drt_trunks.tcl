# Conduit-ICG detailed route, first pass: the clock trunks alone, held to M6 and M7
#
# The clock trunks must run on M6 and M7 only, and leaves may use lower layers (scripts/clock_wires.tcl
# lists every trunk segment by layer). With the trunk guides lifted to M6 and M7 (flow/drt_pre.tcl),
# the detailed router still ran some trunk wire on M2 to M5, most of it joining two tree cells of one
# net a few gcells apart, where a short lower-layer path costs less than ten vias up to M6 and back
# (runs/signoff_lanes2.rst, section Probe: what the trunk wire off M6 and M7 connects). The router
# takes no layer range for one net, so this pass routes the trunk nets alone, with every other net
# held back, under routing obstructions on M2 to M5 that cover the block except a window around each
# pin of a trunk net. A trunk can then leave M6 and M7 only to reach a pin. The window reaches
# 0.50 um past the pin, inside the one gcell pitch (0.57 um) that scripts/clock_wires.tcl counts as
# pin access, and leaves room for a via stack and a jog beside a power strap.
#
# Windows of nearby pins join, and a trunk can still run on M2 to M5 through the windows of other
# pins, mostly in the clusters of clock gates and their buffers; this pass left 113 um of trunk wire
# on M2 to M5 more than one gcell pitch from its own pins on the eleventh layout's global route,
# against 199 um with the trunks routed beside every other net. A trial that cut joined windows
# apart, halfway between their pins with 0.2 um kept around each pin, left 89 um, but a spacing
# violation with VDD on M5 after 20 passes and a short with an obstruction after 64 (54 minutes),
# so this pass does not cut its windows (runs/signoff_lanes2.rst, section Twelfth layout). The
# trunk repair passes after it (flow/drt_trunks_repair.tcl) route again, with cut windows, only the
# trunk nets that this pass leaves with lower-layer wire away from their pins.
#
# The trunk wires are then marked FIXED (flow/fixed_wires.tcl), so that the second pass
# (flow/drt_route.tcl) routes every other net around them and does not move them. The obstructions
# are removed, the other nets get their pins and global route guides back, and the result is written
# to 5_2_trunks.odb. The pass fails if a trunk net is left unrouted or a violation is left, other than
# one between a trunk net and the obstructions alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
source $::env(PROJECT_ROOT)/flow/fixed_wires.tcl
source $::env(PROJECT_ROOT)/flow/drt_violations.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round(0.50 * $dbu)}]
set blocked_layers {M2 M3 M4 M5}

# Keep every guide, then hold back every net but the trunks
set guide_file $::env(RESULTS_DIR)/5_2_trunks.guide
write_guides $guide_file
set trunks [::conduit_trunk_nets]
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
# Other nets are taken off their instance pins rather than marked special, because the router
# crashed writing pin access for the pins of special nets, and they keep their ports, because it
# crashed reading a port with no net (runs/trials/trunk_first.tcl).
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

# Windows around the pins of the trunk nets
set die [$block getDieArea]
set windows {}
foreach net $trunks {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr {max([$die xMin], [$box xMin] - $window)}] \
      [expr {max([$die yMin], [$box yMin] - $window)}] \
      [expr {min([$die xMax], [$box xMax] + $window)}] \
      [expr {min([$die yMax], [$box yMax] + $window)}]]
  }
}

# The die less the windows, as rectangles: cut the die into bands at every window edge, take the
# gaps between the windows in each band, and join a gap with the same gap in the band below
set edges [list [$die yMin] [$die yMax]]
foreach w $windows {
  lappend edges [lindex $w 1] [lindex $w 3]
}
set edges [lsort -integer -unique $edges]
set open {}
set rects {}
for {set k 0} {$k + 1 < [llength $edges]} {incr k} {
  set y0 [lindex $edges $k]
  set y1 [lindex $edges [expr {$k + 1}]]
  set spans {}
  foreach w $windows {
    lassign $w wx0 wy0 wx1 wy1
    if {$wy0 <= $y0 && $wy1 >= $y1} {
      lappend spans [list $wx0 $wx1]
    }
  }
  set gaps {}
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $x} { lappend gaps [list $x $sx0] }
    set x [expr {max($x, $sx1)}]
  }
  if {$x < [$die xMax]} { lappend gaps [list $x [$die xMax]] }
  set next {}
  foreach gap $gaps {
    if {[dict exists $open $gap]} {
      dict set next $gap [dict get $open $gap]
      dict unset open $gap
    } else {
      dict set next $gap $y0
    }
  }
  dict for {gap start} $open {
    lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $y0]
  }
  set open $next
}
dict for {gap start} $open {
  lappend rects [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]]
}
set obstructions {}
foreach name $blocked_layers {
  set layer [$tech findLayer $name]
  foreach rect $rects {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
  }
}
puts "drt trunks: [llength $trunks] trunk nets routed alone, [llength $held] nets held back,\
  [llength $windows] pin windows, [llength $rects] obstructions on each of $blocked_layers"

set drc_file $::env(REPORTS_DIR)/5_2_trunks_drc.rpt
file delete $drc_file
# The router's passes are held to 20: this pass reached no violation at its fourth, and in the trial
# with cut windows the 60 passes after the fifth took 45 minutes and left one violation or two.
detailed_route -output_drc $drc_file -droute_end_iter 20 -verbose 1

# Nothing unrouted, nothing left in violation
set unrouted {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "drt trunks: [llength $unrouted] trunk nets unrouted: [lrange $unrouted 0 4]"
}
# A violation between one trunk net and the obstructions alone goes with the obstructions; any other
# is a violation of the layout and fails the pass, after the database is written for a look
# (flow/drt_violations.tcl).
set found [::conduit_route_violations $drc_file]
set violations [dict get $found standing]
foreach line [dict get $found lines] {
  puts "drt trunks: $line"
}
puts "drt trunks: $violations violations left, and [dict get $found with_obstructions] between one trunk net and the\
  obstructions alone"

# Put the block back as it was, with the trunks routed and FIXED
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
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
set ops 0
foreach net $trunks {
  incr ops [::conduit_fix_wire $net]
}
puts "drt trunks: [llength $trunks] trunk nets routed with no violation and marked FIXED ($ops wire opcodes),\
  [llength $held] nets put back with their guides"
write_db $::env(RESULTS_DIR)/5_2_trunks.odb
if {$violations} {
  file rename -force $::env(RESULTS_DIR)/5_2_trunks.odb $::env(RESULTS_DIR)/5_2_trunks-failed.odb
  error "drt trunks: $violations violations left in the trunk pass ($drc_file), database in 5_2_trunks-failed.odb"
}
