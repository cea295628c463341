# Conduit-ICG macro clock branch (R8)
#
# Sourced by flow/cts_post.tcl once the tree is built. flow/cts_pre.tcl takes the 32 macro clock
# pins (rclk and wclk of the 16 fakeregfile_128x64) off clk_core, so that the tree serves the
# registers alone and adds no delay buffers to balance the macros with them. This builds the
# macros' own branch:
# - the macros are grouped by row, with gaps under 20 um (four groups of four, the plan's columns);
# - each group has a BUFx24 in the channel at the middle of the group, at the height of the clock
#   pins, which drives one BUFx24 beside each macro's clock pins, and that buffer drives the
#   macro's rclk and wclk (one pin takes 25 fF, and a single buffer driving a group's eight pins
#   over the group's width gave 117 ps of transition at the pins in a trial, fast corner);
# - each group buffer is fed from one of the register tree's buffers or the clock port's net (the
#   tap), through a repeater beside the tap when the tap stands more than 60 um away.
# The tap is the tree buffer whose output arrives early enough for the group's macros to lead the
# earliest register that drives them by MACRO_CLOCK_LEAD (75 ps) at the fast corner, with arrivals
# midway between early and late (with OCV) as scripts/clock_report.tcl measures them. The
# specification (Macro clock lead) builds for about 70 ps, of which about 49 ps is needed; the 5 ps
# more allows for the change from the tree's estimated wire to the routed one.
#
# The tap is chosen in up to three rounds for each group: the first assumes a stage delay (tap
# output to macro pin) of 50 ps, and later rounds use the stage delay measured on the last tap. The
# round whose worst lead in the group lies nearest the target is kept. Every group is chosen twice,
# since each tap's new load moves the arrivals under it. The clock port's own net, which feeds the
# register tree's root buffer, is a tap as well, the earliest one. In the ninth layout the taps were
# the tree's buffers alone, and the output_fifo group, 109 um from the root buffer, read +49.7 ps
# on its earliest tap here and +43.0 to +46.0 ps on the routed design: the root buffer's own delay
# (about 21 ps at the fast corner) stood in its way. A trial that added a buffer at the clock port
# and tapped it slowed the whole register tree by about 30 ps; tapping the port's net adds no
# buffer level, and the global route stage later buffers the port at its pin for every branch
# alike (flow/grt_pre.tcl).
#
# The procedure stops with an error when a macro clock pin is already connected or when no register
# drives a macro. A group whose worst lead stays under MACRO_CLOCK_LEAD_MIN (49 ps, the lead
# needed) is reported with a warning, since hold repair then puts delay cells at the pins that miss,
# as the specification allows; the clock report of the final design fails on such a lead at the
# fast corner (flow/flow.mk, CLOCK_LEAD_MIN_FAST).

proc ::conduit_macro_clock_arrival {pin_name corner} {
  # Bring the arrivals up to date (a no-op when nothing changed), as ::clock_arrival::latencies does
  sta::worst_slack_cmd max
  set pin [expr {[string first / $pin_name] < 0 ? [get_ports $pin_name] : [get_pins $pin_name]}]
  set rising [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $rising clk_core $corner]} { return "" }
  return [expr {[dict get $rising clk_core $corner] * 1e12}]
}

# Clock pins of the registers that drive an instance's inputs, traced back through logic
proc ::conduit_macro_drivers {inst} {
  set pins {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 8} continue
    dict set seen [$net getName] 1
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} continue
    set master [[$source getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      dict set pins [string map {\\[ [ \\] ]} "[$source getName]/CLK"] 1
      continue
    }
    if {[[$source getMaster] isBlock]} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] [expr {$depth + 1}]] }
    }
  }
  return [dict keys $pins]
}

# Worst lead of a group's macros over their earliest driver, in ps, in the fast corner
proc ::conduit_macro_group_lead {group} {
  set worst ""
  foreach inst [dict get $group macros] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set clock {}
    foreach pin_name {rclk wclk} {
      set value [::conduit_macro_clock_arrival $name/$pin_name fast]
      if {$value eq ""} { error "macro_clock: $name/$pin_name has no clk_core arrival" }
      lappend clock $value
    }
    set earliest ""
    foreach pin_name [dict get $group drivers [$inst getName]] {
      set value [::conduit_macro_clock_arrival $pin_name fast]
      if {$value ne "" && ($earliest eq "" || $value < $earliest)} { set earliest $value }
    }
    if {$earliest eq ""} { error "macro_clock: no driver of $name has a clk_core arrival" }
    set lead [expr {$earliest - [tcl::mathfunc::max {*}$clock]}]
    if {$worst eq "" || $lead < $worst} { set worst $lead }
  }
  return $worst
}

# The point of a tap nearest to an instance, as {x y distance}, in database units
proc ::conduit_macro_nearest {inst points} {
  lassign [$inst getLocation] x y
  set best {}
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $best] || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
  }
  return $best
}

# Feed a group buffer from a tap, through a repeater beside the tap when the tap stands more than
# 60 um away. In a trial, the wire from the tree's root buffer to the group 109 um away took most of
# the 64 ps from the root's output to the group buffer's (fast corner, estimated on M5). The tap's
# place is the point of the tap's net nearest to the buffer. The repeater stands 3 um from that
# point towards the buffer, so that the tap's net, which also feeds the register tree, takes no
# long wire and the repeater drives it. In the tenth layout the repeaters stood halfway: the clock
# port's net then ran 158 um from the port's driver at the pin to the root buffer and two
# repeaters, and reached the repeaters at 82.4 ps of transition at the slow corner, over the 80 ps
# limit (runs/signoff_lanes2.rst, tenth layout).
proc ::conduit_macro_hook {buffer tap_net tap_points} {
  lassign [::conduit_macro_nearest $buffer $tap_points] tap_x tap_y
  set block [ord::get_db_block]
  set repeater [$block findInst [$buffer getName]_rep]
  if {$repeater ne "NULL"} {
    set rep_net [[$repeater findITerm Y] getNet]
    foreach iterm [$repeater getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
    odb::dbInst_destroy $repeater
    if {$rep_net ne "NULL"} { odb::dbNet_destroy $rep_net }
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  lassign [$buffer getLocation] x y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  if {$distance <= [ord::microns_to_dbu 60]} {
    $input connect $tap_net
    return
  }
  set master [$buffer getMaster]
  set repeater [odb::dbInst_create $block $master [$buffer getName]_rep]
  set step [ord::microns_to_dbu 3]
  set rep_x [expr {$tap_x + ($x > $tap_x ? $step : ($x < $tap_x ? -$step : 0))}]
  set rep_y [expr {$tap_y + ($y > $tap_y ? $step : ($y < $tap_y ? -$step : 0))}]
  $repeater setLocation $rep_x $rep_y
  $repeater setPlacementStatus PLACED
  set rep_net [odb::dbNet_create $block [$buffer getName]_rep_net]
  $rep_net setSigType CLOCK
  [$repeater findITerm A] connect $tap_net
  [$repeater findITerm Y] connect $rep_net
  $input connect $rep_net
  global_connect
}

proc ::conduit_macro_branch {} {
  set target [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 75.0}]
  set least [expr {[info exists ::env(MACRO_CLOCK_LEAD_MIN)] ? $::env(MACRO_CLOCK_LEAD_MIN) : 49.0}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  if {$master eq "NULL"} { error "macro_clock: no BUFx24_ASAP7_75t_L" }

  # Macros by row and column
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin_name {rclk wclk} {
      if {[[$inst findITerm $pin_name] getNet] ne "NULL"} {
        error "macro_clock: [$inst getName]/$pin_name is connected already"
      }
    }
    set box [$inst getBBox]
    lappend macros [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
  if {[llength $macros] != 16} { error "macro_clock: [llength $macros] macros, against 16" }
  set groups {}
  set current {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
    lassign $entry y x0 x1 inst
    if {[llength $current] && ([dict get $current y] != $y || $x0 - [dict get $current x1] > 20 * $dbu)} {
      lappend groups $current
      set current {}
    }
    if {![llength $current]} { set current [dict create y $y x0 $x0 macros {}] }
    dict set current x1 $x1
    dict lappend current macros $inst
  }
  lappend groups $current

  # Taps: the outputs of clk_core's tree buffers, each with the pin whose arrival it gives and its
  # place, and the clock port's net, whose arrival is read at the register tree's root buffer input
  # and whose places are the port pin and every pin on it
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *gated_clk* $name] || ![string match *clk_core* $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend taps [list $name $name/Y [$iterm getNet] [list [list $x $y]]]
      }
    }
  }
  if {![llength $taps]} { error "macro_clock: no clk_core tree buffer found" }
  set port [$block findBTerm clk_core]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "macro_clock: no clk_core port net" }
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set points [list [list [$port_box xCenter] [$port_box yCenter]]]
  set root_pin ""
  foreach iterm [$port_net getITerms] {
    lappend points [lrange [$iterm getAvgXY] 1 2]
    if {[string match clkbuf_regs_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set root_pin [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$root_pin eq ""} { error "macro_clock: no register tree root buffer on [$port_net getName]" }
  lappend taps [list port:clk_core $root_pin $port_net $points]
  # One buffer and net for each group
  set index 0
  set built {}
  foreach group $groups {
    set clock_y {}
    foreach inst [dict get $group macros] {
      lappend clock_y [[[$inst findITerm rclk] getBBox] yMin]
      dict set group drivers [$inst getName] [::conduit_macro_drivers $inst]
      if {![llength [dict get $group drivers [$inst getName]]]} {
        error "macro_clock: no register drives [$inst getName]"
      }
    }
    dict set group leaves {}
    set x [expr {([dict get $group x0] + [dict get $group x1]) / 2}]
    set y [tcl::mathfunc::min {*}$clock_y]
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    # A buffer beside each macro's clock pins: one pin takes 25 fF, so a buffer driving a group's
    # eight pins over the group's width gave 117 ps of transition at the pins (fast corner)
    foreach inst [dict get $group macros] {
      set macro_name [$inst getName]
      set pin_box [[$inst findITerm rclk] getBBox]
      set leaf [odb::dbInst_create $block $master macro_clkbuf_${index}_[llength [dict get $group leaves]]]
      if {[$inst getOrient] eq "MY"} {
        set leaf_x [expr {[[$inst getBBox] xMax] + $dbu / 2}]
      } else {
        set leaf_x [expr {[[$inst getBBox] xMin] - $dbu / 2 - [$master getWidth]}]
      }
      $leaf setLocation $leaf_x [$pin_box yMin]
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block [$leaf getName]_net]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      foreach pin_name {rclk wclk} { [$inst findITerm $pin_name] connect $leaf_net }
      dict lappend group leaves $leaf
    }
    dict set group buffer $buffer
    dict set group x $x
    dict set group y $y
    lappend built $group
    incr index
  }
  global_connect

  # Choose each group's tap
  ::conduit_read_view fast placement
  # Two passes over the groups, since each tap's new load moves the arrivals under it
  foreach pass {1 2} {
    set tap_arrivals {}
    foreach tap $taps {
      lassign $tap name pin net points
      set value [::conduit_macro_clock_arrival $pin fast]
      if {$value ne ""} { dict set tap_arrivals $name [list $value $pin $net $points] }
    }
    if {![dict exists $tap_arrivals port:clk_core]} { error "macro_clock: no arrival at the clock port's tap" }
  foreach group $built {
    set buffer [dict get $group buffer]
    set stage 50.0
    set best {}
    set tried {}
    for {set round 0} {$round < 3} {incr round} {
      # The group's earliest driver, read with the buffer on no tap yet in the first round
      set earliest ""
      foreach inst [dict get $group macros] {
        foreach pin_name [dict get $group drivers [$inst getName]] {
          set value [::conduit_macro_clock_arrival $pin_name fast]
          if {$value ne "" && ($earliest eq "" || $value < $earliest)} { set earliest $value }
        }
      }
      set need [expr {$earliest - $target - $stage}]
      set pick ""
      set pick_score ""
      dict for {name entry} $tap_arrivals {
        lassign $entry arrival pin net points
        set distance [expr {[lindex [::conduit_macro_nearest $buffer $points] 2] / double($dbu)}]
        # A tap whose output arrives near the need, and near the group among equals (1 ps for 20 um)
        set score [expr {abs($arrival - $need) + $distance / 20.0}]
        if {$pick_score eq "" || $score < $pick_score} { set pick $name; set pick_score $score }
      }
      if {[dict exists $tried $pick]} break
      lassign [dict get $tap_arrivals $pick] arrival pin net points
      ::conduit_macro_hook $buffer $net $points
      estimate_parasitics -placement
      set lead [::conduit_macro_group_lead $group]
      set macro_arrival [::conduit_macro_clock_arrival [string map {\\[ [ \\] ]} [[lindex [dict get $group macros] 0] getName]]/rclk fast]
      set stage [expr {$macro_arrival - [::conduit_macro_clock_arrival $pin fast]}]
      dict set tried $pick $lead
      puts [format "macro_clock: [$buffer getName] at (%.2f, %.2f) on %s (%.1f ps), stage %.1f ps, worst lead %+.1f ps" \
        [expr {[dict get $group x] / double($dbu)}] [expr {[dict get $group y] / double($dbu)}] $pick $arrival $stage $lead]
      if {![llength $best] || abs($lead - $target) < abs([lindex $best 1] - $target)} { set best [list $pick $lead] }
    }
    lassign $best pick lead
    lassign [dict get $tap_arrivals $pick] arrival pin net points
    ::conduit_macro_hook $buffer $net $points
    estimate_parasitics -placement
    puts [format "macro_clock: pass $pass, [$buffer getName] on %s, worst lead %+.1f ps for %s" $pick $lead \
      [join [lmap inst [dict get $group macros] {$inst getName}] ", "]]
  }
  }
  # The lead of every group, read again with every branch in place
  foreach group $built {
    set lead [::conduit_macro_group_lead $group]
    puts [format "macro_clock: [[dict get $group buffer] getName] final worst lead %+.1f ps" $lead]
    if {$lead < $least} {
      puts [format "macro_clock: warning, [[dict get $group buffer] getName] leads by %.1f ps, under %.1f; hold repair puts delay cells at the pins that miss" $lead $least]
    }
  }
}
