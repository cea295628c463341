# Conduit-ICG trial: hold fix on the routed database with the other wires held
#
# Not part of the build; it did not finish (runs/trials/hold_eco/README.rst). It was run step by
# step with ORFS's 'run' target in the eighth layout's work folder, with RUN_SCRIPT set to this
# file and ECO_STEP set to plan, apply and route, on a copy of that layout's 5_2_route.odb named
# 5_2_route_slew.odb. What follows is the stage as it was written for the flow.
#
# The global route stage repairs hold with a margin on estimated parasitics, and on the routed
# wire some scan links come out within a few ps of the fast corner's limit (44 endpoints under
# 8 ps in the eighth layout, the worst at +1.8 ps, every one a flip-flop's QN wired straight to
# the next one's SI). This stage puts a buffer ahead of each such SI pin and routes only the
# changed nets, with every other wire kept as it is. The detailed router's own passes cover the
# whole block and move the clock trunks, and on a routed database read from the .odb with the
# other nets made special it crashed (runs/trials/hold_special_nets.tcl), so the routing is done
# in a scratch database read from DEF, where the held nets are special wires
# (flow/eco_hold.py). It works after the transition fix (5_2_route_slew.odb) and before fill:
# - ECO_STEP = plan extracts the parasitics with the kit's extraction rules and lists every
#   endpoint whose hold slack in the fast view is under ECO_HOLD_TARGET (8 ps). It stops with an
#   error if one of them is not a scan input (SI), since a buffer there is timed only by the
#   scan path. It writes the pins as a plan (5_2_eco_hold_plan.tcl) and no database.
# - ECO_STEP = apply reads the database again, puts a BUFx2 ahead of each planned pin, places the
#   buffers with every other cell held, deletes the wires of the changed nets, gives those nets
#   guides by incremental global routing, and writes 5_2_hold_apply.odb, its DEF and guides, the
#   list of changed nets and the wire length of every other net.
# - ECO_STEP = route and splice run flow/eco_hold.py, which routes the changed nets in the scratch
#   database and copies their wires into 5_2_hold_apply.odb, written as 5_2_route.odb.
# - ECO_STEP = count extracts the result, checks that every other net has the wire length that
#   it had and that every net is routed, and lists hold, transitions and setup again.
# With an empty plan the database is written through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step ni {plan apply route splice count}} {
  error "eco_hold: ECO_STEP must be plan, apply, route, splice or count, not $step"
}
if {$step in {route splice}} {
  if {![file isfile $::env(RESULTS_DIR)/5_2_hold_apply.odb]} {
    puts "eco_hold: empty plan, nothing to $step"
    exit
  }
  exec $::env(OPENROAD_EXE) -python -no_init -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco_hold.py] $step \
    >@ stdout 2>@ stderr
  exit
}
load_design [expr {$step eq "count" ? "5_2_route.odb" : "5_2_route_slew.odb"}] 5_1_grt.sdc
set results $::env(RESULTS_DIR)
set plan_file $results/5_2_eco_hold_plan.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 8.0}]
set buffer_cell BUFx2_ASAP7_75t_L

proc ::hold_view {role} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(FLOW_SDC)
}

proc ::hold_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Endpoints under the target in the fast view, as {slack pin}, worst first
proc ::hold_ends {target} {
  ::hold_view fast
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return [lsort -real -index 0 $ends]
}

# Wire length of every signal net with a wire, by name
proc ::wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
  return $lengths
}

if {$step eq "plan"} {
  ::hold_extract $results/5_2_eco_hold_routed.spef
  set ends [::hold_ends $target]
  set plan [open $plan_file w]
  puts $plan "# Scan inputs under the hold target, written by flow/eco_hold.tcl (ECO_STEP = plan)"
  foreach entry $ends {
    lassign $entry slack pin
    puts [format "eco_hold: %s %.1f ps" $pin $slack]
    if {![regexp {/SI$} $pin]} {
      close $plan
      file delete $plan_file
      error "eco_hold: $pin is under the hold target and is not a scan input"
    }
    puts $plan [list eco_hold_pin $pin $slack]
  }
  close $plan
  puts "eco_hold: plan of [llength $ends] scan inputs under $target ps in $plan_file"
  exit
}

if {$step eq "count"} {
  set nets_file $results/5_2_hold_nets.txt
  set lengths_file $results/5_2_hold_lengths.tcl
  if {![file isfile $nets_file] || ![file isfile $lengths_file]} {
    error "eco_hold: no $nets_file or $lengths_file"
  }
  set changed {}
  foreach name [split [string trim [read [set f [open $nets_file]]]] "\n"] {
    if {$name ne ""} { dict set changed $name 1 }
  }
  close $f
  source $lengths_file
  set now [::wire_lengths]
  set moved 0
  dict for {name length} $::held_lengths {
    if {[dict exists $changed $name]} continue
    if {![dict exists $now $name] || [dict get $now $name] != $length} {
      incr moved
      if {$moved <= 5} { puts "eco_hold: held net $name changed its wire" }
    }
  }
  if {$moved} {
    error "eco_hold: $moved held nets changed their wire"
  }
  puts "eco_hold: [expr {[dict size $::held_lengths] - [dict size $changed]}] held nets keep their wire length, [dict size $changed] nets routed again"
  if {![design_is_routed]} {
    error "eco_hold: the design has unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log
  ::hold_extract $results/5_2_eco_hold_fixed.spef
  set ends [::hold_ends $target]
  puts "eco_hold: after the fix, [llength $ends] endpoints under $target ps in the fast view"
  foreach entry $ends {
    lassign $entry slack pin
    puts [format "eco_hold:   %s %.1f ps" $pin $slack]
  }
  foreach role {slow fast} {
    ::hold_view $role
    puts "eco_hold: after the fix, $role view: [sta::max_slew_violation_count] pins over the transition limit"
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
  }
  exit
}

# Apply the plan
set pins {}
proc eco_hold_pin {pin slack} {
  lappend ::pins $pin
}
if {![file isfile $plan_file]} {
  error "eco_hold: no plan $plan_file"
}
source $plan_file
if {![llength $pins]} {
  puts "eco_hold: empty plan, database written through"
  set out [open $results/5_2_hold_nets.txt w]
  close $out
  set out [open $results/5_2_hold_lengths.tcl w]
  puts $out [list set ::held_lengths [::wire_lengths]]
  close $out
  write_db $results/5_2_route.odb
  file delete -force $results/5_2_hold_apply.odb
  exit
}

global_route -start_incremental
set changed {}
set buffers {}
foreach pin $pins {
  set sta_pin [get_pins $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
  set old_net [$iterm getNet]
  dict set changed [$old_net getName] $old_net
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_cell -load_pins $sta_pin -buffer_name eco_hold_ -net_name eco_hold_net_ \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set new_net [$iterm getNet]
  if {$new_net eq $old_net} {
    error "eco_hold: no buffer was put ahead of $pin"
  }
  dict set changed [$new_net getName] $new_net
  foreach it [$new_net getITerms] {
    if {[$it isOutputSignal]} { lappend buffers [$it getInst] }
  }
}
puts "eco_hold: [llength $buffers] buffers inserted"

set held_insts {}
foreach inst [$block getInsts] {
  if {$inst in $buffers} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_insts $inst
  }
}
detailed_placement
foreach inst $held_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $buffers {
  lassign [$inst getLocation] x y
  puts "eco_hold: [$inst getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Release the signal nets whose wire on M1 to M4 runs within ECO_HOLD_CLEAR (0.5 um) of a new
# buffer: held as fixed metal they can leave no free track for the buffer's pins (a first run,
# with every other net held, ended with 12 to 15 shorts and spacing violations on M2 and M3
# around the buffers after 64 passes). Clock nets are never released.
set clear [expr {round(([info exists ::env(ECO_HOLD_CLEAR)] ? $::env(ECO_HOLD_CLEAR) : 0.5) * $dbu)}]
set windows {}
foreach inst $buffers {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
    [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
proc ::touches {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window l b r t
    if {min($x0, $x1) <= $r && max($x0, $x1) >= $l && min($y0, $y1) <= $t && max($y0, $y1) >= $b} {
      return 1
    }
  }
  return 0
}
set released 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set hit 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $point x y
      set layer [[$decoder getLayer] getName]
      if {$layer in {M1 M2 M3 M4}} {
        set from [expr {[llength $last] ? $last : [list $x $y]}]
        if {[::touches $windows [lindex $from 0] [lindex $from 1] $x $y]} { set hit 1 }
      }
      set last [list $x $y]
    }
  }
  if {$hit} {
    dict set changed [$net getName] $net
    incr released
  }
}
puts "eco_hold: $released signal nets near the new buffers released to be routed again"

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set out [open $results/5_2_hold_nets.txt w]
puts $out [join [dict keys $changed] "\n"]
close $out
set lengths [::wire_lengths]
set out [open $results/5_2_hold_lengths.tcl w]
puts $out "# Wire length of every held net, written by flow/eco_hold.tcl (ECO_STEP = apply)"
puts $out [list set ::held_lengths $lengths]
close $out
puts "eco_hold: [dict size $changed] nets to route, [dict size $lengths] held"
write_guides $results/5_2_hold_apply.guide
write_def $results/5_2_hold_apply.def
write_db $results/5_2_hold_apply.odb
