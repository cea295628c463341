# Conduit-ICG hold fix on the routed database
#
# The clock transition fix (flow/eco_clock.tcl) gives the sinks that it moves to a copy of their
# driver an earlier clock, so the paths that they launch lose hold slack in the fast view. This
# stage repairs hold on the extracted parasitics of the clock transition fix's database
# (5_2_route_clk.odb), in two sessions:
# - ECO_STEP = plan extracts the parasitics with the kit's extraction rules into both corners,
#   reads the fast view's constraints and, where the worst hold slack is under ECO_HOLD_MARGIN
#   (0 ps unless given), lets the repairer insert delay cells and buffers up to that margin, holding
#   every other cell in place while the new ones are legalized. The margin is the limit itself
#   because this extraction read the same worst hold slack as the sign-off run on the sixteenth
#   layout's routed database (8.3 ps, runs/signoff_lanes2.rst, section Clock path transitions).
#   It writes the change as a plan (5_2_eco_hold_plan.tcl): each new net, each new cell with its
#   master, place and orientation, each pin whose net changed and each cell whose master changed,
#   and no database.
# - ECO_STEP = route reads the database again inside an incremental global route, applies the
#   plan, deletes the wires of the nets whose pins changed, lets the global router route them and
#   the new nets, and the detailed router route them among the routed ones. It stops on any
#   violation in the router's report (flow/drt_violations.tcl) or a net left without a wire, and
#   writes 5_2_route_hold.odb, which the transition fix (flow/eco_slew.tcl) reads. With an empty
#   plan the database is written through, and no wire is routed again.
# The plan names the cells and nets that the repairer created in the plan session, and the route
# session creates them under the same names. It holds only for the database that the plan session
# read, which the stage's recipe gives by running the two sessions one after the other; the route
# session stops where a pin's net or a cell's master is not the one that the plan starts from.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step ni {plan route}} {
  error "eco_hold: ECO_STEP must be plan or route, not $step"
}
load_design 5_2_route_clk.odb 5_1_grt.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Free the delay cells for hold repair, as the earlier stages do
foreach cell [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}] {
  unset_dont_use $cell
}
set block [ord::get_db_block]
set plan_file $::env(RESULTS_DIR)/5_2_eco_hold_plan.tcl
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

proc ::eco_hold_view {role} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(FLOW_SDC)
}

# Every instance's master, place and orientation, and every pin's net
proc ::eco_hold_snapshot {} {
  set insts {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] 1
  }
  return [list $insts $pins $nets]
}

if {$step eq "plan"} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco_hold_routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_hold_routed.spef
  }
  ::eco_hold_view slow
  set setup_before [sta::worst_slack_cmd max]
  ::eco_hold_view fast
  set hold_before [sta::worst_slack_cmd min]
  puts [format "eco_hold: 5_2_route_clk.odb, extracted: worst hold %.1f ps (fast view), worst setup %.1f ps (slow view), margin %.1f ps" \
    [expr {$hold_before * 1e12}] [expr {$setup_before * 1e12}] $margin]
  set plan [open $plan_file w]
  puts $plan "# Hold fix for the clock transition fix's database, written by flow/eco_hold.tcl (ECO_STEP = plan)"
  if {$hold_before * 1e12 >= $margin} {
    close $plan
    puts "eco_hold: the worst hold slack is within the margin, empty plan"
    exit
  }
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  lassign [::eco_hold_snapshot] start_insts start_pins start_nets
  repair_timing -hold -hold_margin $margin -verbose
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
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [::eco_hold_snapshot] end_insts end_pins end_nets
  set count_nets 0
  set count_insts 0
  set count_masters 0
  set count_pins 0
  dict for {name -} $end_nets {
    if {![dict exists $start_nets $name]} {
      puts $plan [list eco_hold_net $name]
      incr count_nets
    }
  }
  dict for {name -} $start_nets {
    if {![dict exists $end_nets $name]} { error "eco_hold: the repair removed the net $name" }
  }
  dict for {name entry} $end_insts {
    if {![dict exists $start_insts $name]} {
      puts $plan [list eco_hold_inst $name {*}$entry]
      incr count_insts
    } elseif {[lindex [dict get $start_insts $name] 0] ne [lindex $entry 0]} {
      puts $plan [list eco_hold_master $name [lindex [dict get $start_insts $name] 0] {*}$entry]
      incr count_masters
    } elseif {[dict get $start_insts $name] ne $entry} {
      error "eco_hold: [dict get $start_insts $name] of $name moved to $entry, though it was held"
    }
  }
  dict for {name -} $start_insts {
    if {![dict exists $end_insts $name]} { error "eco_hold: the repair removed the cell $name" }
  }
  dict for {pin net} $end_pins {
    if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} {
      puts $plan [list eco_hold_connect $pin [expr {[dict exists $start_pins $pin] ? [dict get $start_pins $pin] : ""}] $net]
      incr count_pins
    }
  }
  close $plan
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_hold_routed.spef
  }
  ::eco_hold_view fast
  set hold_after [sta::worst_slack_cmd min]
  ::eco_hold_view slow
  set setup_after [sta::worst_slack_cmd max]
  puts [format "eco_hold: plan of %d cells, %d resized, %d nets and %d pins in %s; worst hold %.1f ps (fast view), worst setup %.1f ps (slow view), new nets estimated from placement" \
    $count_insts $count_masters $count_nets $count_pins $plan_file [expr {$hold_after * 1e12}] [expr {$setup_after * 1e12}]]
  exit
}

# Route: apply the plan
set ::conduit_drt_procs_only 1
source $::env(PROJECT_ROOT)/flow/drt_pre.tcl
source $::env(PROJECT_ROOT)/flow/drt_violations.tcl
if {![file isfile $plan_file]} {
  error "eco_hold: no plan $plan_file"
}
set ::eco_hold_ops {}
proc eco_hold_net {name} { lappend ::eco_hold_ops [list net $name] }
proc eco_hold_inst {name master x y orient} { lappend ::eco_hold_ops [list inst $name $master $x $y $orient] }
proc eco_hold_master {name from master x y orient} { lappend ::eco_hold_ops [list master $name $from $master $x $y $orient] }
proc eco_hold_connect {pin from to} { lappend ::eco_hold_ops [list connect $pin $from $to] }
source $plan_file
if {![llength $::eco_hold_ops]} {
  puts "eco_hold: empty plan, database written through"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_hold.odb
  exit
}

global_route -start_incremental
set touched {}
set placed {}
foreach op $::eco_hold_ops {
  switch -- [lindex $op 0] {
    net {
      set name [lindex $op 1]
      if {[$block findNet $name] ne "NULL"} { error "eco_hold: the net $name exists already" }
      set net [odb::dbNet_create $block $name]
      dict set touched $name $net
    }
    inst {
      lassign $op - name master_name x y orient
      if {[$block findInst $name] ne "NULL"} { error "eco_hold: the cell $name exists already" }
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "eco_hold: no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $name $inst
    }
    master {
      lassign $op - name from master_name x y orient
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco_hold: the plan resizes $name from $from, which the database does not hold"
      }
      if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
        error "eco_hold: swapMaster of $name to $master_name failed"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      dict set placed $name $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
      }
    }
    connect {
      lassign $op - pin from to
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "eco_hold: no pin $pin" }
      set now [$iterm getNet]
      if {($now eq "NULL" ? "" : [$now getName]) ne $from} {
        error "eco_hold: the plan moves $pin from the net '$from', which the database does not give it"
      }
      if {$now ne "NULL"} {
        dict set touched [$now getName] $now
        $iterm disconnect
      }
      if {$to ne ""} {
        set net [$block findNet $to]
        if {$net eq "NULL"} { error "eco_hold: no net $to for $pin" }
        $iterm connect $net
        dict set touched $to $net
      }
    }
  }
}
check_placement -verbose
global_connect
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
dict for {name net} $touched {
  if {![llength [$net getITerms]]} continue
  if {![llength [$net getGuides]]} {
    error "eco_hold: $name has no global route guides after the incremental global route"
  }
}
puts "eco_hold: [dict size $placed] cells placed or resized, wires of [dict size $touched] nets deleted or new"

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
set drc_file $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze_eco_hold.log -verbose 1 \
  {*}$additional_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log
if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} {
  error "eco_hold: nets left without a wire: $unrouted"
}
set found [::conduit_route_violations $drc_file]
foreach line [dict get $found lines] {
  puts "eco_hold: $line"
}
set violations [expr {[dict get $found standing] + [dict get $found with_obstructions]}]
if {$violations} {
  error "eco_hold: $violations violations left ($drc_file)"
}
puts "eco_hold: [dict size $touched] nets routed again, no violation left in the router's report"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_hold.odb
