# Conduit-ICG trial: the cut pass's nets left in a violation, routed again with wider cut windows
#
# Not part of the build. A copy of flow/drt_trunks_repair.tcl in its open pass, with two changes:
# the pin windows of the nets that it routes again are cut apart as in the cut pass, and they reach
# TRIAL_REACH um past the pin (0.75 by default) in place of 0.50, to leave more room for a via stack
# to step clear of an M6 strap; and it writes 5_2_trunks_cutwide.odb and reports the violations left
# without failing. It reads 5_2_trunks_cut.odb and the cut pass's report and net list from the
# build's results and reports folders.
#
# Usage: as the ORFS run step, RUN_SCRIPT=runs/trials/trunk_cut_wide.tcl with TRUNK_REPAIR=open.

set ::conduit_drt_procs_only 1
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(TRUNK_REPAIR)
if {$mode eq "cut"} {
  load_design 5_2_trunks.odb 5_1_grt.sdc
} elseif {$mode eq "open"} {
  load_design 5_2_trunks_cut.odb 5_1_grt.sdc
} else {
  error "drt trunk repair: TRUNK_REPAIR is '$mode', not cut or open"
}
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
source $::env(PROJECT_ROOT)/flow/fixed_wires.tcl
source $::env(PROJECT_ROOT)/flow/drt_violations.tcl
source $::env(PROJECT_ROOT)/flow/trunk_geometry.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([expr {[info exists ::env(TRIAL_REACH)] ? $::env(TRIAL_REACH) : 0.75}] * $dbu)}]
set join [expr {round(0.50 * $dbu)}]
set wall [expr {round(0.02 * $dbu)}]
set region [expr {round(2.0 * $dbu)}]
set blocked_layers {M2 M3 M4 M5}
set grid [$block getGCellGrid]
set margin [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
foreach name $blocked_layers {
  set grow($name) [expr {[[$tech findLayer $name] getSpacing] + round(0.002 * $dbu)}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# The nets to route again: in the cut pass every trunk net with lower-layer wire away from its pins,
# in the open pass those of the cut pass left in a standing violation
set trunks [::conduit_trunk_nets]
set repair {}
if {$mode eq "cut"} {
  foreach net $trunks {
    if {[lindex [::conduit_trunk_misses $net $margin] 0]} { lappend repair $net }
  }
} else {
  set cut_report $::env(REPORTS_DIR)/5_2_trunks_cut_drc.rpt
  set found [::conduit_route_violations $cut_report]
  set named {}
  foreach name [::conduit_violation_nets [dict get $found lines]] {
    dict set named $name 1
  }
  set cut_nets [split [string trim [read [set stream [open $::env(RESULTS_DIR)/5_2_trunks_cut.nets]]]] "\n"]
  close $stream
  foreach net $trunks {
    if {[$net getName] in $cut_nets && [dict exists $named [$net getName]]} { lappend repair $net }
  }
  if {[dict get $found standing] && ![llength $repair]} {
    error "drt trunk repair: [dict get $found standing] violations left by the cut pass, none on a net that it routed"
  }
}
set before_count 0
set before_length 0
foreach net $repair {
  lassign [::conduit_trunk_misses $net $margin] count length
  incr before_count $count
  incr before_length $length
}
puts "drt trunk repair: $mode pass: [llength $trunks] trunk nets, [llength $repair] to route again, with $before_count\
  segments and [um $before_length] um on M2 to M5 more than [um $margin] um from their pins"
set output 5_2_trunks_cutwide
if {$mode eq "cut"} {
  set stream [open $::env(RESULTS_DIR)/5_2_trunks_cut.nets w]
  foreach net $repair { puts $stream [$net getName] }
  close $stream
}
if {![llength $repair]} {
  write_db $::env(RESULTS_DIR)/$output.odb
  return
}
set repair_names {}
foreach net $repair {
  dict set repair_names [$net getName] 1
}

# Keep every guide, hold back every net but the trunks, and take the repaired nets' wires out
set guide_file $::env(RESULTS_DIR)/${output}.guide
write_guides $guide_file
set trunk_names {}
foreach net $trunks {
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
foreach net $repair {
  odb::dbWire_destroy [$net getWire]
}

# Obstructed areas, pin windows and the metal of the FIXED trunks
set die [$block getDieArea]
set areas {}
set pins {}
foreach net $repair {
  set boxes [::conduit_pin_boxes $net]
  set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
    lappend pins [list [$net getName] {*}$box]
  }
  lappend areas [list [expr {max([$die xMin], $x0 - $region)}] [expr {max([$die yMin], $y0 - $region)}] \
    [expr {min([$die xMax], $x1 + $region)}] [expr {min([$die yMax], $y1 + $region)}]]
}
if {1} {
  set windows [::conduit_cut_windows $pins $reach $join $wall]
} else {
  # The trunk pass's windows, around every trunk pin, over the whole die
  set windows {}
  foreach net $trunks {
    foreach box [::conduit_pin_boxes $net] {
      lassign $box x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
  }
  set areas [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}
foreach name $blocked_layers {
  set metal($name) {}
}
foreach net $trunks {
  if {[dict exists $repair_names [$net getName]]} continue
  foreach box [::conduit_wire_metal [$net getWire] $blocked_layers grow] {
    lappend metal([lindex $box 0]) [lrange $box 1 end]
  }
}
set obstructions {}
foreach name $blocked_layers {
  set layer [$tech findLayer $name]
  set rects [::conduit_cover $areas [concat $windows $metal($name)]]
  foreach rect $rects {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
  }
  puts "drt trunk repair: $name: [llength $rects] obstructions, [llength $metal($name)] pieces of FIXED trunk metal left open"
}
puts "drt trunk repair: [llength $repair] trunk nets routed again, [llength $windows] pin windows,\
  [llength $areas] areas, [llength $held] nets held back"

set drc_file $::env(REPORTS_DIR)/${output}_drc.rpt
file delete $drc_file
# The cut pass's router is held to passes 0 to 8 (-droute_end_iter 8): on the thirteenth layout's
# trunk pass its violations went 403, 133, 84, 66, 63, 63, 52, 52 and 51, a pass after the second
# taking 1 to 12 minutes, and the open pass routes again the nets left in a violation
detailed_route -output_drc $drc_file -droute_end_iter [expr {$mode eq "cut" ? 8 : 20}] -verbose 1

set unrouted {}
foreach net $repair {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "drt trunk repair: [llength $unrouted] trunk nets unrouted: [lrange $unrouted 0 4]"
}
set found [::conduit_route_violations $drc_file]
set violations [dict get $found standing]
foreach line [dict get $found lines] {
  puts "drt trunk repair: $line"
}
puts "drt trunk repair: $violations violations left, and [dict get $found with_obstructions] between one net and the\
  obstructions alone"

set after_nets 0
set after_count 0
set after_length 0
foreach net $repair {
  lassign [::conduit_trunk_misses $net $margin] count length
  if {$count} {
    incr after_nets
    incr after_count $count
    incr after_length $length
    puts "drt trunk repair: [$net getName] keeps $count segments, [um $length] um"
  }
}
puts "drt trunk repair: after the pass, $after_nets nets with $after_count segments and [um $after_length] um on M2 to M5\
  more than [um $margin] um from their pins, against $before_count segments and [um $before_length] um before"

# Put the block back, with every trunk FIXED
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
foreach net $repair {
  incr ops [::conduit_fix_wire $net]
}
puts "drt trunk repair: [llength $repair] repaired trunk nets marked FIXED ($ops wire opcodes), [llength $held] nets put back"
write_db $::env(RESULTS_DIR)/$output.odb
if {0} {
  file rename -force $::env(RESULTS_DIR)/$output.odb $::env(RESULTS_DIR)/$output-failed.odb
  error "drt trunk repair: $violations violations left ($drc_file), database in $output-failed.odb"
}
