# Conduit-ICG global route, before routing

# Keep clock nets on M6 and M7
# Register and macro clock pins are reached by via stacks, so the trunks of both trees stay on
# the two layers above the M5 straps.
set_routing_layers -clock M6-M7

# Repair timing by corner, then transitions
# The stock stage repairs with the derates of the constraints that it loaded, which are the slow
# corner's, so its repair is replaced by the one of the clock tree stage.
source $::env(FLOW_DIR)/repair_timing.tcl
rename ::repair_timing_helper ""
proc ::repair_timing_helper {args} {
  ::conduit_repair_timing global_routing
  ::conduit_buffer_delay_cells
  repair_design -slew_margin 20 -verbose
  ::conduit_read_view fast global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  ::conduit_read_view slow global_routing
  ::conduit_buffer_delay_cells
  repair_design -slew_margin 20 -verbose
  report_worst_slack -max -digits 1

  # Repair setup that the buffering took, then hold once more
  repair_timing -setup -verbose
  ::conduit_read_view fast global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  ::conduit_read_view slow global_routing
  report_worst_slack -max -digits 1

  # Legalise, then repair what legalisation moved
  # In the second layout the stage's own legalisation after this repair moved cells up to 31 um,
  # and 507 pins were over the transition limit at its report against 44 before it. Two rounds
  # legalise here and repair transitions and hold on the rerouted nets, so that the stage's own
  # legalisation only has the last few cells to place.
  for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    ::conduit_read_view slow global_routing
    puts "grt: legalised, round $round, [sta::max_slew_violation_count] pins over the transition limit"
    ::conduit_buffer_delay_cells
    repair_design -slew_margin 20 -verbose
    ::conduit_read_view fast global_routing
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    ::conduit_read_view slow global_routing
    report_worst_slack -max -digits 1
  }
}

# Buffer the delay cells that drive long nets
# The HB delay cells that hold repair adds drive like an x0.67 buffer, and in the first routed
# layout some of them drove long nets from the input ports over the transition limit. A buffer
# after each such cell keeps its delay, so that transition repair has no reason to resize it.
set ::conduit_delay_drive_count 0
proc ::conduit_buffer_delay_cells {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 15]
  set buffered 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![string match HB*xp67* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$span <= $limit} {
      continue
    }
    lassign [$output getAvgXY] found x y
    incr ::conduit_delay_drive_count
    set name delay_drive_$::conduit_delay_drive_count
    insert_buffer -net [get_nets -of_objects [::conduit_sta_pin $output]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    incr buffered
  }
  global_route -end_incremental
  puts "grt: buffered $buffered delay cells that drive nets over 15 um"
}

# Find the timing pin of a database pin
proc ::conduit_sta_pin {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  error "grt: no timing pin for $name"
}

# Split the macro clock leaves that drive two or more macros
# In the first routed layout, each BUFx24 leaf that drove three or four macro clock pins was up to
# 1.5 ps over the 50 ps clock transition limit at the slow corner, and in the third, leaves that
# drove the four clock pins of two macros were up to 1.6 ps over the 80 ps limit at their outputs.
# Such a leaf now hands its furthest macro, with both of its clock pins where it has two, to a
# BUFx24 of its own.
set block [ord::get_db_block]
set split_nets {}
foreach net [$block getNets] {
  set macros {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend macros [$iterm getInst]
    }
  }
  if {[llength [lsort -unique $macros]] >= 2} {
    lappend split_nets [$net getName]
  }
}
foreach net_name [lsort $split_nets] {
  set net [$block findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    } else {
      lappend sinks $iterm
    }
  }
  set furthest ""
  set furthest_distance -1
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $furthest_distance} {
      set furthest_distance $distance
      set furthest [$iterm getInst]
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set pins {}
  foreach iterm $sinks {
    if {[$iterm getInst] eq $furthest} {
      lappend pins [::conduit_sta_pin $iterm]
    }
  }
  puts "grt: split $net_name, [llength $pins] pins of [$furthest getName] to a buffer at $location"
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx24_ASAP7_75t_L \
    -location $location -buffer_name ${net_name}_split -net_name ${net_name}_split
}

# Buffer the output ports whose driver stands far from the pin
# In the third routed layout, scan_out[6] was driven from the tail of its chain 109 um from the
# pin (0.121 ns at SS) and three cmd_data outputs from buffers 30 um below their pins (83 ps); the
# repair of this stage left port nets as they were. A BUFx4 at the pin of each output port whose
# driver is more than 20 um away leaves the long wire on a net inside the block, which the repair
# below buffers, and drives only a short stub to the pin.
set port_drive_count 0
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1]
set far_limit [ord::microns_to_dbu 20]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set box [$bterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  if {$distance <= $far_limit} continue
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name port_drive_$port_drive_count
  incr port_drive_count
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_ports [$bterm getName]] \
    -buffer_cell BUFx4_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name
  puts [format "grt: %s driven from %.1f um away, %s at the pin" [$bterm getName] \
    [ord::dbu_to_microns $distance] $name]
}
puts "grt: buffered $port_drive_count output ports at their pins"

# Buffer each clock port at its pin when its tree's roots stand far from it
# In the fourth layout the clock tree stage placed the two root buffers of clk_core 52 and 69 um
# below the pin, and the port drove that wire at 89.6 ps (80 ps limit) at SS. A BUFx24 at the pin
# drives it instead; it delays every branch of the tree alike.
set clock_drive_count 0
foreach port_name {clk_core clk_reg} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set furthest 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set furthest [expr {max($furthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  if {$furthest <= $far_limit} continue
  set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name ${port_name}_port_drive
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx24_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  incr clock_drive_count
  puts [format "grt: %s reaches its furthest root %.1f um from the pin, %s at the pin" $port_name \
    [ord::dbu_to_microns $furthest] $name]
}

# Share a wide clock trunk net between its driver and a copy of it
# In the fourth layout clknet_1_1_0_clk_core drove nine BUFx24 inputs over a 107 um span, and the
# furthest reached 81.5 ps at SS. A trunk net whose driver is a clock buffer, with eight or more
# buffer inputs over more than 80 um, gives the buffers on the far side of the driver to a copy of
# the driver, fed from the same net and placed among them. Both halves keep one buffer level.
set trunk_limit [ord::microns_to_dbu 80]
set clone_count 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} continue
  if {[llength $sinks] < 8} continue
  set points {}
  set all_buffers 1
  foreach iterm $sinks {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set all_buffers 0 }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  if {!$all_buffers} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [lsort -integer [concat $driver_x [lmap p $points {lindex $p 0}]]]
  set ys [lsort -integer [concat $driver_y [lmap p $points {lindex $p 1}]]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span <= $trunk_limit} continue
  # The copy takes the sinks on the side of the driver, east or west, that reaches further
  set points [lsort -integer -index 0 $points]
  if {[lindex $points end 0] - $driver_x >= $driver_x - [lindex $points 0 0]} {
    set moved [lmap p $points {if {[lindex $p 0] > $driver_x} {set p} else continue}]
  } else {
    set moved [lmap p $points {if {[lindex $p 0] < $driver_x} {set p} else continue}]
  }
  if {[llength $moved] < 2 || [llength $moved] == [llength $points]} continue
  set sum_x 0
  set sum_y 0
  foreach p $moved { incr sum_x [lindex $p 0]; incr sum_y [lindex $p 1] }
  set x [expr {$sum_x / [llength $moved]}]
  set y [expr {$sum_y / [llength $moved]}]
  set driver_inst [$driver getInst]
  set input_net [[$driver_inst findITerm A] getNet]
  set name [$driver_inst getName]_copy
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_copy]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach p $moved {
    set iterm [lindex $p 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  incr clone_count
  puts [format "grt: %s spans %.1f um over %d buffers, %d of them to %s at (%.1f, %.1f)" [$net getName] \
    [ord::dbu_to_microns $span] [llength $points] [llength $moved] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "grt: $clock_drive_count clock ports buffered at their pins, $clone_count trunk nets shared with a copy"


# Delay the clock of port registers that are far ahead of the mean arrival
# Registers on port paths must lie within 5% of the period (62.5 ps) of the mean clock arrival at
# every corner. In the second routed layout the valid-vector registers behind some clock gates
# were up to 60.2 ps ahead at the slow corner. Here, in the slow corner's view with placement
# parasitics, port registers more than 45 ps ahead get a BUFx2, about 15 ps, ahead of their clock
# gate's clock pin where every register that they share it with is ahead too, and on their own
# clock pin otherwise, for up to three rounds. Late registers are only reported.
proc ::conduit_port_registers {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    # The flow leaves scan_en free, which sign-off holds by case analysis in both modes
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  return $registers
}

# The clock gate above a register clock pin, through buffers and inverters, or ""
proc ::conduit_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set net [$other getNet] }
    }
  }
  return ""
}

# Register clock pins behind a clock gate, through buffers and inverters
proc ::conduit_gated_registers {gate} {
  set found {}
  set queue {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc ::conduit_delay_clock_pin {iterm pin} {
  lassign [$iterm getAvgXY] found x y
  set buffer clock_delay_port_$::conduit_clock_delay_count
  incr ::conduit_clock_delay_count
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_cell BUFx2_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer -net_name $buffer
  return $buffer
}

::conduit_read_view slow placement
set port_registers [::conduit_port_registers]
set ahead_limit 45e-12
set ::conduit_clock_delay_count 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set values {}
  dict for {pin corners} [dict get $arrivals clk_core] {
    lappend values [lindex [dict values $corners] 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early {}
  set latest 0
  dict for {pin corners} [dict get $arrivals clk_core] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name]} continue
    set offset [expr {[lindex [dict values $corners] 0] - $mean}]
    set latest [expr {max($latest, $offset)}]
    if {$offset < -$ahead_limit} {
      dict set early [[sta::sta_to_db_inst [$pin instance]] getName] [list $offset $pin]
    }
  }
  puts [format "grt: round %d, %d of %d port registers over 45 ps ahead of the mean, latest %.1f ps behind" \
    $round [dict size $early] [dict size $port_registers] [expr {$latest * 1e12}]]
  if {![dict size $early]} {
    break
  }
  set done {}
  dict for {name entry} $early {
    if {[dict exists $done $name]} continue
    lassign $entry offset pin
    set iterm [sta::sta_to_db_pin $pin]
    set gate [::conduit_clock_gate $iterm]
    if {$gate ne ""} {
      set behind [::conduit_gated_registers $gate]
      set all_early 1
      foreach other $behind {
        if {![dict exists $early $other]} { set all_early 0 }
      }
      if {$all_early} {
        set gate_clock [$gate findITerm CLK]
        set buffer [::conduit_delay_clock_pin $gate_clock [::conduit_sta_pin $gate_clock]]
        puts [format "grt: %d registers behind %s are up to %.1f ps ahead, %s on its clock pin" \
          [llength $behind] [$gate getName] [expr {-$offset * 1e12}] $buffer]
        foreach other $behind { dict set done $other 1 }
        continue
      }
    }
    set buffer [::conduit_delay_clock_pin $iterm $pin]
    puts [format "grt: %s is %.1f ps ahead, %s on its clock pin" $name [expr {-$offset * 1e12}] $buffer]
    dict set done $name 1
  }
}
