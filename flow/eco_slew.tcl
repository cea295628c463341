# Conduit-ICG transition fix on the routed database
#
# The global route stage repairs transitions on estimated parasitics with a 20% margin, and the
# routed wire can still put a pin over the 80 ps limit (one pin, 82.3 ps at SS, in the sixth
# layout). This stage works on the routed database before fill, as the hold fix leaves it
# (5_2_route_hold.odb, flow/eco_hold.tcl), in three sessions:
# - ECO_STEP = plan extracts the parasitics with the kit's extraction rules, lists the pins over
#   the transition limit with the slow and with the fast view's constraints, and for each such
#   pin first tries the driver of the pin's net in a faster threshold voltage at the same drive
#   strength (LVT to SLVT, say), whose layout differs only in its implant layers, and then sizes up
#   the driver, one drive strength at a time within its own cell family, until every pin of the
#   net is within a share of its limit in the slow view. The share is ECO_SLEW_SWAP_SHARE (95%) for
#   a swap, which keeps the wire that was extracted, so that the share covers only the difference
#   between this extraction and sign-off's (82.3 ps here against 82.32 ps in sign-off on the one
#   pin over the limit in the sixth layout, runs/signoff_lanes2.rst), and ECO_SLEW_SHARE (90%) for
#   a resize, whose net is routed again. It writes the swaps and sizes as a plan
#   (5_2_eco_slew_plan.tcl) and no database.
# - ECO_STEP = route reads the database again and applies the plan. A threshold voltage swap
#   changes the master in place (dbInst swapMaster), after checking that both masters have the
#   same size and the same pin shapes, so the routing stays as it is. When the plan also resizes
#   cells, it places the resized cells with every other cell held, deletes the wires of the nets
#   on them, and lets the detailed router route those nets among the routed ones, within their
#   global route guides; the router's passes then cover the whole block and move other wires too,
#   the clock trunks among them (391 um of clk_core trunk wire off M6 and M7 after such a pass in
#   the seventh layout, against 213 um before it). It writes 5_2_route.odb, which the fill step
#   reads. With an empty plan, or one of swaps alone, no wire is routed again.
# - ECO_STEP = count extracts the new routing and lists the pins over the limit again, with the
#   worst setup slack in the slow view.
# Extraction and routing are kept apart, and the work is done before fill, because of two failed
# runs of the sixth layout: one session that extracted, resized and routed the filled database
# saw the detailed router report broken connections on 9,944 routed nets that it had not touched
# and crash, and the same session on the database before fill reached 1.77 million violations in
# the router's first pass (runs/signoff_lanes2.rst, section Sixth layout). A rerouting trial that
# read a database before fill and extracted nothing ended clean (runs/trials/trunk_reroute.tcl).
#
# It stops with an error, rather than doing less, when a driver is not a cell that it can size,
# when no size in the family brings the net within the share, when a resized cell cannot be placed
# with the others held, or when a moved pin lies outside its net's guides.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step ni {plan route count}} {
  error "eco_slew: ECO_STEP must be plan, route or count, not $step"
}
load_design [expr {$step eq "count" ? "5_2_route.odb" : "5_2_route_hold.odb"}] 5_1_grt.sdc
set plan_file $::env(RESULTS_DIR)/5_2_eco_slew_plan.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set share [expr {[info exists ::env(ECO_SLEW_SHARE)] ? $::env(ECO_SLEW_SHARE) : 0.9}]
set swap_share [expr {[info exists ::env(ECO_SLEW_SWAP_SHARE)] ? $::env(ECO_SLEW_SWAP_SHARE) : 0.95}]

# Read a corner's constraints, keeping the annotated parasitics
proc ::eco_view {role} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(FLOW_SDC)
}

# Extract the routed parasitics into both corners
proc ::eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Pins over the transition limit in the current view, as {pin slew limit}
proc ::eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  set seen {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      lappend pins [list $pin $slew $limit]
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_slew: cannot read the line '$line'"
    }
  }
  return $pins
}

# Pins over the limit in both views, counted and listed
proc ::eco_count {label} {
  set all {}
  foreach role {slow fast} {
    ::eco_view $role
    set pins [::eco_slew_violators]
    if {[llength $pins] != [sta::max_slew_violation_count]} {
      error "eco_slew: read [llength $pins] pins over the limit in the $role view, the count is [sta::max_slew_violation_count]"
    }
    puts "eco_slew: $label, $role view: [llength $pins] pins over the transition limit"
    foreach entry $pins {
      lassign $entry pin slew limit
      puts [format "eco_slew:   %s %.1f ps (limit %.1f ps)" $pin $slew $limit]
      lappend all $pin
    }
  }
  ::eco_view slow
  return [lsort -unique $all]
}

# The driving instance of the net on a pin
proc ::eco_driver {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [list [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]]
  }
  error "eco_slew: the net on $pin_name has no cell driver"
}

# Larger cells of an instance's family, by drive strength, leaving out barred cells
proc ::eco_larger {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> family drive fast suffix]} {
    error "eco_slew: cannot size $master_name"
  }
  set sizes {}
  foreach cell [get_lib_cells "*/${family}x*${suffix}"] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\[0-9\]+)(f?)${suffix}\$" $name -> size flag]} continue
    if {$size <= $drive} continue
    if {[get_property $cell dont_use]} continue
    dict set sizes $name $size
  }
  set order [lsort -integer -stride 2 -index 1 $sizes]
  return [dict keys $order]
}

# Cells of the same family and drive strength in a faster threshold voltage, fastest last, with
# the same outline, leaving out barred cells. ASAP7 orders its flavours R, L, SL from slow to fast.
proc ::eco_faster_vt {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    error "eco_slew: cannot read the threshold voltage of $master_name"
  }
  set order {R L SL}
  set from [lsearch $order $flavour]
  set old [[ord::get_db] findMaster $master_name]
  set names {}
  foreach next [lrange $order [expr {$from + 1}] end] {
    set name "$stem$next"
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set cell [get_lib_cells -quiet "*/$name"]
    if {![llength $cell] || [get_property [lindex $cell 0] dont_use]} continue
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} continue
    lappend names $name
  }
  return $names
}

# Pin shapes of a master, by terminal name, as a sorted list of layer and box
proc ::eco_pin_shapes {master} {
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

# Worst slew over limit on the pins of a net, in the current view, from the net's own check
proc ::eco_net_ratio {net_name} {
  sta::redirect_string_begin
  report_check_types -max_slew -net [get_nets $net_name] -verbose -digits 5
  set text [sta::redirect_string_end]
  if {![regexp {max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $text -> limit slew] || $limit <= 0} {
    error "eco_slew: no transition check on $net_name: $text"
  }
  return [expr {$slew / $limit}]
}

# Plan: extract, list and size
if {$step eq "plan"} {
  ::eco_extract $::env(RESULTS_DIR)/5_2_eco_slew_routed.spef
  set over [::eco_count "routed"]
  set plan [open $plan_file w]
  puts $plan "# Threshold voltage swaps and sizes for the transition fix, written by flow/eco_slew.tcl (ECO_STEP = plan)"
  set resized {}
  foreach pin $over {
    lassign [::eco_driver $pin] driver net
    if {[dict exists $resized $driver]} continue
    set inst [$block findInst $driver]
    set start [[$inst getMaster] getName]
    set done 0
    foreach candidate [::eco_faster_vt $start] {
      replace_cell $driver $candidate
      set ratio [::eco_net_ratio $net]
      puts [format "eco_slew: %s on %s as %s in place, worst pin at %.3f of its limit" $driver $net $candidate $ratio]
      if {$ratio <= $swap_share} {
        set done 1
        break
      }
    }
    if {$done} {
      dict set resized $driver 1
      puts $plan [list eco_swap $driver $start [[$inst getMaster] getName]]
      continue
    }
    replace_cell $driver $start
    foreach candidate [::eco_larger $start] {
      replace_cell $driver $candidate
      set ratio [::eco_net_ratio $net]
      puts [format "eco_slew: %s on %s as %s, worst pin at %.3f of its limit" $driver $net $candidate $ratio]
      if {$ratio <= $share} {
        set done 1
        break
      }
    }
    if {!$done} {
      close $plan
      file delete $plan_file
      error "eco_slew: no size of $start brings $net within $share of its limit"
    }
    dict set resized $driver 1
    puts $plan [list eco_resize $driver $start [[$inst getMaster] getName]]
  }
  close $plan
  puts "eco_slew: plan of [dict size $resized] swapped or resized cells in $plan_file"
  exit
}

# Count: extract the new routing and list again
if {$step eq "count"} {
  ::eco_extract $::env(RESULTS_DIR)/5_2_eco_slew_rerouted.spef
  set left [::eco_count "after the fix"]
  report_worst_slack -max -digits 1
  if {[llength $left]} {
    puts "eco_slew: [llength $left] pins still over the transition limit: $left"
  }
  exit
}

# Route: apply the plan
set resized {}
set swapped {}
proc eco_swap {driver from to} {
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_slew: the plan swaps $driver from $from, which the database does not hold"
  }
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL"} {
    error "eco_slew: no master $to"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] || \
      [::eco_pin_shapes $new] ne [::eco_pin_shapes $old]} {
    error "eco_slew: $to differs from $from in outline or pin shapes, so $driver cannot be swapped in place"
  }
  if {![$inst swapMaster $new]} {
    error "eco_slew: swapMaster of $driver to $to failed"
  }
  dict set ::swapped $driver [list $from $to]
  puts "eco_slew: $driver swapped in place from $from to $to"
}
proc eco_resize {driver from to} {
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "eco_slew: the plan sizes $driver from $from, which the database does not hold"
  }
  replace_cell $driver $to
  dict set ::resized $driver [list $from $to]
}
if {![file isfile $plan_file]} {
  error "eco_slew: no plan $plan_file"
}
source $plan_file
if {![dict size $resized]} {
  if {[dict size $swapped]} {
    puts "eco_slew: [dict size $swapped] cells swapped in place, no wire routed again"
  } else {
    puts "eco_slew: empty plan, database written through"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Place the resized cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $resized [$inst getName]]} continue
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

# Delete the wires of the nets on the resized cells, after checking that their guides reach the pins
set rerouted {}
dict for {driver entry} $resized {
  set inst [$block findInst $driver]
  lassign [$inst getLocation] x y
  puts "eco_slew: $driver [lindex $entry 0] -> [lindex $entry 1] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set covered 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMin] <= [$box xMax] && [$box xMin] <= [$g xMax] && [$g yMin] <= [$box yMax] && [$box yMin] <= [$g yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      error "eco_slew: pin [$iterm getName] of $driver lies outside the guides of [$net getName]"
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: [dict size $resized] cells resized, wires of [dict size $rerouted] nets deleted: [dict keys $rerouted]"

# Route the deleted nets among the routed ones
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_slew_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_slew.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_slew_antennas.log
if {![design_is_routed]} {
  error "eco_slew: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
