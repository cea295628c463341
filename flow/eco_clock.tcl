# Conduit-ICG clock transition fix on the routed database
#
# The constraints hold clock paths to 50 ps of transition (set_max_transition -clock_path), and
# OpenSTA's transition check applies only the design's 80 ps to the clock tree's pins of this
# design (scripts/clock_slew.tcl), so neither the tree builder, nor the transition repair of the
# global route stage, nor the transition fix of flow/eco_slew.tcl keeps the clock tree within it.
# Where one buffer drives many leaf buffers over tens of um, most of the slew at the far pins is the
# net's own wire and load, which a stronger driver does not remove.
#
# This stage shares each such net between its driver and copies of the driver, as the global
# route stage already does for wide trunk nets (flow/grt_pre.tcl), here on the routed database
# and from the extracted parasitics. It works on the routing ECO's database (5_2_route_drt.odb) in
# three sessions:
# - ECO_STEP = plan extracts the parasitics with the kit's extraction rules into both corners,
#   reads the constraints, and lists the clock path pins over a share (ECO_CLOCK_SHARE, 85%) of
#   the clock-path limit at either corner. For each net of such a pin, whose driver must be a
#   clock buffer, it splits the net's sinks into the group nearest the driver and one group around
#   a second centre (two-means with the driver's place held, from the sink furthest from the
#   driver), and a third group the same way out of the larger one when the net's worst pin is over
#   twice the share. Each further group goes to a copy of the driver, placed halfway from the
#   driver to the group's centre (beside the driver where the driver's input is a clock port's
#   net, which an outside driver drives) and fed from the driver's input net, so that every sink
#   keeps its number of buffer levels. A net with a single sink, or one whose driver's own output transition is at least 80%
#   of its worst pin's (a short net with a heavy load, such as a macro's two clock pins) and whose
#   worst pin would be under the share with 10% less, keeps its wire, and its driver goes to the
#   fastest threshold voltage of the same outline and pin shapes, in place. It writes the splits and swaps as a plan
#   (5_2_eco_clock_plan.tcl), nets nearest the clock port first, and no database.
# - ECO_STEP = route reads the database again and applies the plan inside an incremental global
#   route: it makes the copies and their nets, places the copies with every other cell held,
#   deletes the wires of the nets whose pins changed (each split net and the input net of its
#   driver), lets the global router route those nets and the new ones, lifts the guides of those
#   that drive only buffers to M6 and M7 as the route stage does for clock trunks
#   (flow/drt_pre.tcl), and lets the detailed
#   router route them among the routed nets. The routed clock nets are marked FIXED again
#   (flow/fixed_wires.tcl), and the stage stops on any violation in the router's report
#   (flow/drt_violations.tcl) or a net left unrouted. It writes 5_2_route_clk.odb, which the
#   hold fix (flow/eco_hold.tcl) reads. With an empty plan, no wire is routed again.
# - ECO_STEP = count extracts the result (ECO_CLOCK_DB, 5_2_route_clk.odb unless given) and stops
#   with an error when a clock path pin is over the clock-path limit at either corner; it reports
#   the worst setup slack in the slow view and the worst hold slack in the fast view.
#
# The detailed router does not keep the new trunk wires on M6 and M7 the way the trunk passes of
# the route stage do (flow/drt_trunks.tcl): it routes them within the lifted guides, and any wire
# that it runs below M6 shows in the clock wire report (scripts/clock_wires.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/scripts/clock_slew.tcl
set step $::env(ECO_STEP)
if {$step ni {plan route count}} {
  error "eco_clock: ECO_STEP must be plan, route or count, not $step"
}
if {$step eq "count"} {
  set database [expr {[info exists ::env(ECO_CLOCK_DB)] && $::env(ECO_CLOCK_DB) ne "" ? $::env(ECO_CLOCK_DB) : "5_2_route_clk.odb"}]
} else {
  set database 5_2_route_drt.odb
}
load_design $database 5_1_grt.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set plan_file $::env(RESULTS_DIR)/5_2_eco_clock_plan.tcl
set share [expr {[info exists ::env(ECO_CLOCK_SHARE)] ? $::env(ECO_CLOCK_SHARE) : 0.85}]
set ::eco_clock_driver_share 0.8
# A BUFx24 in SLVT in place of LVT takes about 7 to 10% off the worst pin of a net that it drives
# (runs/signoff_lanes2.rst, section Clock path transitions); a swap is planned only where 90% of
# the slew is under the share.
set ::eco_clock_swap_gain 0.9
# A copy stands this share of the way from the driver to its group's centre. At the centre, the
# driver's input net grows the most: in a trial on the global route database the thirteen splits
# of the trunk pass database's plan took clknet_0_clk_core from 33.7 to 52.8 ps; halfway, to
# 43.2 ps, with the split nets' worst pins at 15 to 38 ps; beside the driver, the copies' own
# nets reached 54.0 and 61.5 ps (runs/signoff_lanes2.rst, section Clock path transitions).
set ::eco_clock_copy_reach 0.5

# Extract the routed parasitics into both corners and read the constraints
proc ::eco_clock_extract {spef role} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  ::eco_clock_view $role
}
proc ::eco_clock_view {role} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  ::conduit_read_sdc $::env(FLOW_SDC)
}

# Clock path pins over a transition, as {pin slew}, worst first
proc ::eco_clock_over {threshold} {
  set over {}
  foreach row [::conduit_clock_path_slews] {
    if {[lindex $row 1] > $threshold} { lappend over $row }
  }
  return $over
}

# The database net of a clock path pin or port
proc ::eco_clock_net {pin_name} {
  set block [ord::get_db_block]
  if {[string first / $pin_name] < 0} {
    set bterm [$block findBTerm $pin_name]
    return [$bterm getNet]
  }
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL"} { error "eco_clock: no pin $pin_name in the database" }
  return [$iterm getNet]
}

# Depth of each clock net below its port, for the order of the plan
proc ::eco_clock_depths {} {
  set block [ord::get_db_block]
  set depths {}
  set queue {}
  foreach port {clk_core clk_reg} {
    lappend queue [list [[$block findBTerm $port] getNet] 0]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $depths [$net getName]]} continue
    dict set depths [$net getName] $depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {$depth + 1}]] }
      }
    }
  }
  return $depths
}

# Two-means of points {x y item} with one centre held at (x0, y0): returns {near far}
proc ::eco_clock_two_means {points x0 y0} {
  set far_point [lindex [lsort -integer -decreasing -index 3 [lmap p $points {
    list {*}$p [expr {abs([lindex $p 0] - $x0) + abs([lindex $p 1] - $y0)}]
  }]] 0]
  set cx [lindex $far_point 0]
  set cy [lindex $far_point 1]
  set near {}
  set far {}
  for {set round 0} {$round < 50} {incr round} {
    set new_near {}
    set new_far {}
    foreach p $points {
      lassign $p x y
      if {abs($x - $x0) + abs($y - $y0) <= abs($x - $cx) + abs($y - $cy)} {
        lappend new_near $p
      } else {
        lappend new_far $p
      }
    }
    if {$new_near eq $near && $new_far eq $far} break
    set near $new_near
    set far $new_far
    if {![llength $far]} break
    set cx [expr {round([tcl::mathop::+ {*}[lmap p $far {lindex $p 0}]] / double([llength $far]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $far {lindex $p 1}]] / double([llength $far]))}]
  }
  # Every sink nearer the furthest one than the driver: the driver keeps the nearer half
  if {![llength $near] || ![llength $far]} {
    set sorted [lsort -integer -index 3 [lmap p $points {
      list {*}$p [expr {abs([lindex $p 0] - $x0) + abs([lindex $p 1] - $y0)}]
    }]]
    set half [expr {[llength $sorted] / 2}]
    set near [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lrange $p 0 2}]
    set far [lmap p [lrange $sorted $half end] {lrange $p 0 2}]
  }
  return [list $near $far]
}

proc ::eco_clock_centre {points} {
  set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
  return [list $x $y]
}

# Plan: extract, list and split
if {$step eq "plan"} {
  ::eco_clock_extract $::env(RESULTS_DIR)/5_2_eco_clock_routed.spef slow
  set limit $::conduit_clock_path_limit
  set threshold [expr {$share * $limit}]
  set over [::eco_clock_over $threshold]
  puts [format "eco_clock: clock-path limit %.1f ps, %d clock path pins over %.1f ps (%.0f%%), %d over the limit" \
    $limit [llength $over] $threshold [expr {100 * $share}] [llength [::eco_clock_over $limit]]]
  set nets {}
  foreach row $over {
    lassign $row pin_name slew
    set net [::eco_clock_net $pin_name]
    if {$net eq "NULL"} { error "eco_clock: $pin_name has no net" }
    puts [format "eco_clock:   %s %.1f ps on %s" $pin_name $slew [$net getName]]
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
      dict set nets [$net getName] $slew
    }
  }
  set depths [::eco_clock_depths]
  set order {}
  dict for {name slew} $nets {
    if {![dict exists $depths $name]} { error "eco_clock: $name is not on a clock tree" }
    lappend order [list $name [dict get $depths $name] $slew]
  }
  set plan [open $plan_file w]
  puts $plan "# Clock net splits for the clock transition fix, written by flow/eco_clock.tcl (ECO_STEP = plan)"
  foreach entry [lsort -integer -index 1 [lsort -index 0 $order]] {
    lassign $entry name depth slew
    set net [$block findNet $name]
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "eco_clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place" }
      lappend points [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      close $plan
      file delete $plan_file
      error "eco_clock: $name is driven by a port or by nothing, so it cannot be split"
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match BUF* $master]} {
      close $plan
      file delete $plan_file
      error "eco_clock: $name is driven by [$driver_inst getName] ($master), not a buffer"
    }
    set driver_slew [get_property [get_pins [string map {\\ ""} "[$driver_inst getName]/[[$driver getMTerm] getName]"]] slew_max]
    # The same cell in the fastest threshold voltage, where its outline is the same
    set faster ""
    if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      set candidate [[ord::get_db] findMaster ${stem}SL]
      if {$candidate ne "NULL" && [$candidate getWidth] == [[$driver_inst getMaster] getWidth] && \
          [$candidate getHeight] == [[$driver_inst getMaster] getHeight]} {
        set faster ${stem}SL
      }
    }
    if {[llength $points] < 2 || ($faster ne "" && $driver_slew >= $::eco_clock_driver_share * $slew && \
        $::eco_clock_swap_gain * $slew <= $threshold)} {
      # One sink, or a slew that the driver's own output mostly gives and that a faster driver
      # brings under the share: the driver in the fastest threshold voltage of the same layout,
      # in place
      if {$faster eq ""} {
        close $plan
        file delete $plan_file
        error "eco_clock: $name has one sink and its driver $master has no faster threshold voltage of the same outline"
      }
      puts $plan [list eco_clock_swap [$driver_inst getName] $master $faster]
      puts [format "eco_clock: %s (%.1f ps, depth %d, %d sinks, driver output %.1f ps): %s to %s in place" \
        $name $slew $depth [llength $points] $driver_slew [$driver_inst getName] $faster]
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [::eco_clock_two_means $points $x0 $y0] near far
    set groups [list $far]
    if {$slew > 2 * $threshold} {
      # A third group out of the larger of the two
      if {[llength $near] >= [llength $far] && [llength $near] >= 2} {
        lassign [::eco_clock_two_means $near $x0 $y0] near other
        lappend groups $other
      } elseif {[llength $far] >= 2} {
        lassign [::eco_clock_centre $far] fx fy
        lassign [::eco_clock_two_means $far $fx $fy] first second
        set groups [list $first $second]
      }
    }
    # A copy at its group's centre lengthens the driver's input net to reach it. Where that net is
    # a clock port's, which the port's outside driver drives, the copy stands beside the driver.
    set input_net [[$driver_inst findITerm A] getNet]
    set beside [expr {$input_net ne "NULL" && [llength [$input_net getBTerms]]}]
    set index 0
    foreach group $groups {
      lassign [::eco_clock_centre $group] cx cy
      if {$beside} {
        set cx $x0
        set cy $y0
      } else {
        set cx [expr {$x0 + $::eco_clock_copy_reach * ($cx - $x0)}]
        set cy [expr {$y0 + $::eco_clock_copy_reach * ($cy - $y0)}]
      }
      set copy [$driver_inst getName]_clk$index
      puts $plan [list eco_clock_split [$driver_inst getName] $name $copy \
        [expr {$cx / double([$block getDbUnitsPerMicron])}] [expr {$cy / double([$block getDbUnitsPerMicron])}] \
        [lmap p $group {lindex $p 2}]]
      puts [format "eco_clock: %s (%.1f ps, depth %d): %d of %d sinks to %s" $name $slew $depth \
        [llength $group] [llength $points] $copy]
      incr index
    }
  }
  close $plan
  puts "eco_clock: plan of [dict size $nets] nets in $plan_file"
  exit
}

# Count: extract the result and check every clock path pin against the limit
if {$step eq "count"} {
  ::eco_clock_extract $::env(RESULTS_DIR)/5_2_eco_clock_count.spef slow
  set limit $::conduit_clock_path_limit
  set rows [::conduit_clock_path_slews]
  set over [::eco_clock_over $limit]
  puts [format "eco_clock: %s, %d clock path pins, worst %s %.1f ps, limit %.1f ps, %d over" $database \
    [llength $rows] [lindex $rows 0 0] [lindex $rows 0 1] $limit [llength $over]]
  foreach row [lrange $rows 0 9] {
    puts [format "eco_clock:   %s %.1f ps" {*}$row]
  }
  report_worst_slack -max -digits 1
  ::eco_clock_view fast
  report_worst_slack -min -digits 1
  if {[llength $over]} {
    error "eco_clock: [llength $over] clock path pins over the clock-path limit of $limit ps: [lmap row $over {lindex $row 0}]"
  }
  exit
}

# Route: apply the plan
set ::conduit_drt_procs_only 1
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
source $::env(PROJECT_ROOT)/flow/fixed_wires.tcl
source $::env(PROJECT_ROOT)/flow/drt_violations.tcl
if {![file isfile $plan_file]} {
  error "eco_clock: no plan $plan_file"
}
set ::eco_clock_splits {}
set ::eco_clock_swaps {}
proc eco_clock_split {driver net_name copy x y sinks} {
  lappend ::eco_clock_splits [list $driver $net_name $copy $x $y $sinks]
}
proc eco_clock_swap {driver from to} {
  lappend ::eco_clock_swaps [list $driver $from $to]
}
source $plan_file

# Threshold voltage swaps in place: same outline and pin shapes, so the wires stay
proc ::eco_clock_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}
foreach swap $::eco_clock_swaps {
  lassign $swap driver_name from to
  set inst [$block findInst $driver_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_clock: the plan swaps $driver_name from $from, which the database does not hold"
  }
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL" || [::eco_clock_pin_shapes $new] ne [::eco_clock_pin_shapes [$inst getMaster]]} {
    error "eco_clock: $to differs from $from in its pin shapes, so $driver_name cannot be swapped in place"
  }
  if {![$inst swapMaster $new]} {
    error "eco_clock: swapMaster of $driver_name to $to failed"
  }
  puts "eco_clock: $driver_name swapped in place from $from to $to"
}
if {![llength $::eco_clock_splits]} {
  puts "eco_clock: no net to split, [llength $::eco_clock_swaps] drivers swapped in place, no wire routed again"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_clk.odb
  exit
}

set_routing_layers -clock M6-M7
global_route -start_incremental
set touched {}
set copies {}
foreach split $::eco_clock_splits {
  lassign $split driver_name net_name copy_name x y sinks
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} { error "eco_clock: no driver $driver_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [[$driver findITerm Y] getNet] ne $net} {
    error "eco_clock: $driver_name does not drive $net_name"
  }
  set input_net [[$driver findITerm A] getNet]
  if {[$block findInst $copy_name] ne "NULL"} { error "eco_clock: $copy_name exists already" }
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach sink $sinks {
    set iterm [$block findITerm $sink]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco_clock: $sink is not a sink of $net_name"
    }
    $iterm disconnect
    $iterm connect $copy_net
  }
  set dbu [$block getDbUnitsPerMicron]
  $copy setLocation [expr {round($x * $dbu) - [[$copy getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  dict set copies $copy_name $copy
  foreach changed [list $net $input_net $copy_net] {
    dict set touched [$changed getName] $changed
  }
  puts [format "eco_clock: %s on %s, %d sinks to %s at (%.1f, %.1f)" $driver_name $net_name \
    [llength $sinks] $copy_name $x $y]
}

# Place the copies with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $copies [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
dict for {name copy} $copies {
  lassign [$copy getLocation] x y
  puts [format "eco_clock: %s placed at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Delete the wires of the nets whose pins changed, and route them again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set lifted 0
dict for {name net} $touched {
  if {![llength [$net getGuides]]} {
    error "eco_clock: $name has no global route guides after the incremental global route"
  }
  # Leaf nets, which reach register, macro or clock gate clock pins, may use the lower layers
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
  }
  if {!$leaf} { incr lifted [::conduit_lift_trunk $net] }
}
puts "eco_clock: [llength $::eco_clock_splits] copies, wires of [dict size $touched] nets deleted, $lifted guides lifted to M6 and M7: [dict keys $touched]"

# The flow's own detailed route arguments (scripts/detail_route.tcl of OpenROAD-flow-scripts)
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_file $::env(REPORTS_DIR)/5_2_eco_clock_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze_eco_clock.log -verbose 1 \
  {*}$additional_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_clock_antennas.log
if {![design_is_routed]} {
  error "eco_clock: the design has unrouted nets"
}
set unrouted {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} {
  error "eco_clock: nets left without a wire: $unrouted"
}
set found [::conduit_route_violations $drc_file]
foreach line [dict get $found lines] {
  puts "eco_clock: $line"
}
set violations [expr {[dict get $found standing] + [dict get $found with_obstructions]}]
if {$violations} {
  error "eco_clock: $violations violations left ($drc_file)"
}
dict for {name net} $touched {
  ::conduit_fix_wire $net
}
puts "eco_clock: [dict size $touched] clock nets routed again and FIXED, no violation left in the router's report"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_clk.odb
