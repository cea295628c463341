# Conduit-ICG clock path transitions
#
# The constraints set a transition limit on clock paths (set_max_transition -clock_path, 50 ps)
# below the design's limit (80 ps). OpenSTA's own transition check (report_check_types -max_slew)
# holds the clock tree's pins of this design to the design's 80 ps, also with the tree built and
# propagated and arrivals found, and the flow's transition repairs work from that check. These
# procedures measure the clock paths against the clock-path limit themselves:
# - ::conduit_read_sdc reads the constraints and keeps the value of set_max_transition
#   -clock_path, so that the limit comes from the constraints that the session reads;
# - ::conduit_clock_path_pins walks each clock tree from its port through buffers, inverters,
#   delay cells and clock gates (their CLK input to GCLK) and returns every pin on the way: the
#   port, each tree cell's input and output, and each register, macro and clock gate clock pin;
# - ::conduit_clock_path_slews returns those pins with their worst transition over the corners
#   loaded, worst first.
# Each procedure stops with an error where it cannot do its part: no clock-path limit in the
# constraints, a clock port without a net, or a walk that reaches no register.

proc ::conduit_read_sdc {file} {
  set ::conduit_clock_path_limit ""
  rename ::set_max_transition ::conduit_set_max_transition
  proc ::set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
      foreach arg $args {
        if {![string match -* $arg]} {
          set ::conduit_clock_path_limit $arg
          break
        }
      }
    }
    uplevel 1 [list ::conduit_set_max_transition {*}$args]
  }
  set status [catch {uplevel #0 [list read_sdc $file]} message options]
  rename ::set_max_transition ""
  rename ::conduit_set_max_transition ::set_max_transition
  if {$status} {
    return -options $options $message
  }
  if {$::conduit_clock_path_limit eq "" || ![string is double -strict $::conduit_clock_path_limit]} {
    error "clock_slew: $file sets no transition limit on clock paths"
  }
  return $::conduit_clock_path_limit
}

# Every pin on the clock paths of clk_core and clk_reg, as STA pins and ports
proc ::conduit_clock_path_pins {} {
  set found {}
  set seen {}
  set queue {}
  set registers 0
  foreach port_name {clk_core clk_reg} {
    set port [get_ports -quiet $port_name]
    if {![llength $port]} { error "clock_slew: no port $port_name" }
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_slew: the port $port_name has no net" }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {![llength $net]} { error "clock_slew: the net of the port $port_name is not in the timing graph" }
    lappend found [sta::get_port_pin_error port $port]
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend found $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port_name [get_property $pin lib_pin_name]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        set follow 1
      } elseif {[string match ICG* $master] && $port_name eq "CLK"} {
        set follow 1
      } else {
        set follow 0
        incr registers
      }
      if {!$follow} continue
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found $out
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] && $next ne "NULL"} { lappend queue $next }
      }
    }
  }
  if {!$registers} { error "clock_slew: the clock trees reach no register" }
  # A tree cell's output is found both from its input and on its own net
  set unique {}
  set pins {}
  foreach pin $found {
    set name [get_full_name $pin]
    if {[dict exists $unique $name]} continue
    dict set unique $name 1
    lappend pins $pin
  }
  return $pins
}

# Clock path pins with their worst transition over the loaded corners, in ps, worst first
proc ::conduit_clock_path_slews {} {
  set rows {}
  foreach pin [::conduit_clock_path_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew: no transition on [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $pin] $slew]
  }
  return [lsort -real -decreasing -index 1 $rows]
}
