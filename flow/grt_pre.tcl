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
  repair_design -slew_margin 10 -verbose
  ::conduit_read_view fast global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  ::conduit_read_view slow global_routing
  ::conduit_buffer_delay_cells
  repair_design -slew_margin 10 -verbose
  report_worst_slack -max -digits 1

  # Repair setup that the buffering took, then hold once more
  repair_timing -setup -verbose
  ::conduit_read_view fast global_routing
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  ::conduit_read_view slow global_routing
  report_worst_slack -max -digits 1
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

# Split the macro clock leaves that were over the transition limit
# Each of these BUFx24 leaves drives three or four macro clock pins, and in the first routed layout
# its output was up to 1.5 ps over the 80 ps limit at the slow corner. The macro furthest from it
# moves to a buffer of its own, with both of its clock pins where it has two.
set block [ord::get_db_block]
foreach net_name {clknet_leaf_14_clk_core clknet_leaf_15_clk_core clknet_leaf_16_clk_core clknet_leaf_22_clk_core} {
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

# Delay the clock of the earliest port register
# In the first routed layout its clock reached it 63.0 ps before the mean of the port registers at
# the slow corner, against a limit of 62.5 ps. One buffer on its own clock pin moves it about 15 ps
# later.
set register {u_state_filter.g_valid\[1\].g_block\[3\].bits\[9\]$_SDFFE_PP0P_}
set clock_iterm [[$block findInst $register] findITerm CLK]
lassign [$clock_iterm getAvgXY] found x y
insert_buffer -net [get_nets [[$clock_iterm getNet] getName]] -load_pins [::conduit_sta_pin $clock_iterm] \
  -buffer_cell BUFx2_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name clock_delay_port_0 -net_name clock_delay_port_0
