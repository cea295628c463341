# Conduit-ICG repair on the routed database
#
# The global route stage repairs transitions and hold on estimated parasitics. This stage extracts
# the routed parasitics with the kit's extraction rules and repairs what is still over the 80 ps
# transition limit, then hold and setup, on those parasitics (ECO_STEP = repair). It places only
# the new and resized cells and writes 5_4_eco_placed.odb. A second session (ECO_STEP = route)
# routes that database again, globally and in detail, with the clock trunks lifted as in the route
# stage, counts the transitions on the new routing and writes 5_route.odb. Rerunning the stage
# starts again from the filled database of the route stage.
#
# The route step routes every net again: in the first trial, a detailed route of the changed nets
# among the routed ones (1,579 nets) lost track of the routed nets' pins ("pin not visited" on
# nets that the repair had not touched) and crashed. Routing every net again undoes the point of
# the repair: on the third layout the routed design had 13 pins over the limit before this stage
# and 25 after it, so the stage is not part of the build (make eco runs it).

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step ni {repair route count}} {
  error "eco: ECO_STEP must be repair, route or count, not $step"
}
set resume [expr {$step ne "repair"}]
load_design [dict get {repair 5_3_fillcell.odb route 5_4_eco_placed.odb count 5_route.odb} $step] 5_route.sdc
source $::env(FLOW_DIR)/repair_timing.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Free the delay cells for hold repair, as the earlier stages do
foreach cell [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}] {
  unset_dont_use $cell
}
set block [ord::get_db_block]

# Read a corner's constraints, keeping the annotated parasitics
proc ::conduit_eco_view {role} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(FLOW_SDC)
}

# Extract the routed parasitics into both corners
# Nets that the repair changes fall back to estimates from placement.
proc ::conduit_eco_extract {spef} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Count transition misses in the slow and fast views
proc ::conduit_eco_count {label} {
  set counts {}
  foreach role {fast slow} {
    ::conduit_eco_view $role
    lappend counts $role [sta::max_slew_violation_count]
  }
  report_worst_slack -max -digits 1
  puts "eco: $label: pins over the transition limit in each view (both corners), [join $counts {, }]"
  return [dict get $counts slow]
}

# Every instance's master and place, and every net's pins
# Fill cells are left out, since they are removed and placed again
proc ::conduit_eco_snapshot {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

if {!$resume} {
  ::conduit_eco_extract $::env(RESULTS_DIR)/5_4_eco_routed.spef
  set before [::conduit_eco_count "routed"]
  lassign [::conduit_eco_snapshot] start_insts start_nets
  remove_fillers

  # Repair transitions in the slow view, then hold in the fast view and setup in the slow view
  ::conduit_eco_view slow
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  ::conduit_eco_view fast
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  ::conduit_eco_view slow
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -verbose
    ::conduit_eco_view fast
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    ::conduit_eco_view slow
  }

  # Place the new and resized cells, holding every other cell where it is
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    if {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Where a resized cell has no room among held neighbours, every cell may move instead
  if {[catch {detailed_placement} message]} {
    puts "eco: legalisation with the other cells held failed ($message), so every cell may move"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set held {}
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Count the nets whose pins changed or moved
  lassign [::conduit_eco_snapshot] end_insts end_nets
  set changed_insts {}
  dict for {name entry} $end_insts {
    if {![dict exists $start_insts $name] || [dict get $start_insts $name] ne $entry} {
      dict set changed_insts $name 1
    }
  }
  set changed_nets 0
  dict for {name pins} $end_nets {
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
    if {!$changed} {
      foreach pin $pins {
        if {[dict exists $changed_insts [file dirname $pin]]} {
          set changed 1
          break
        }
      }
    }
    incr changed_nets $changed
  }
  set cells_added 0
  dict for {name entry} $end_insts {
    if {![dict exists $start_insts $name]} { incr cells_added }
  }
  puts "eco: $cells_added cells added, [expr {[dict size $changed_insts] - $cells_added}] resized or moved, $changed_nets nets changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
  exit
}

# Count the transitions on the new routing, in a session of its own (ECO_STEP = count)
if {$step eq "count"} {
  ::conduit_eco_extract $::env(RESULTS_DIR)/5_4_eco_routed.spef
  ::conduit_eco_count "after the repair"
  exit
}

# Route every net again, as the global route and route stages do
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: destroyed the wires of $destroyed nets"
set_routing_layers -clock M6-M7
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(FLOW_DIR)/drt_pre.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
