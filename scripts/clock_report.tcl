# Conduit-ICG clock report: arrivals, spread and the macro lead of one corner
#
# Run in openroad, one session for each corner, so that each corner has its own derates:
#   CLOCK_ODB      database with a built clock tree
#   CLOCK_CORNER   slow or fast
#   CLOCK_LIBS     Liberty files of that corner
#   CLOCK_MODE     func (default) or shift
#   CLOCK_SPEF     optional parasitics; without it, parasitics are estimated from placement
#   CLOCK_RC       optional Tcl file that sets layer and wire RC for the estimate
#   CLOCK_REPORT   file to write
#   CLOCK_LEAD_MIN optional least macro lead in ps at this corner; a macro below it fails the report
# Arrivals are those of each register's active clock edge, midway between early and late, as the port
# budgets count them. The report fails (exit 1) when the tree is not built, when no register or macro
# clock pin is found, when a macro leads less than CLOCK_LEAD_MIN, or when a pin on a clock path is
# over the constraints' clock-path transition limit (scripts/clock_slew.tcl).

set corner $::env(CLOCK_CORNER)
set mode func
if {[info exists ::env(CLOCK_MODE)]} { set mode $::env(CLOCK_MODE) }
set failures {}

read_db $::env(CLOCK_ODB)
define_corners $corner
foreach library $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $library
}
if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  source $::env(CLOCK_RC)
}
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set constraints [file join [file dirname [info script]] .. constraints]
source [file join [file dirname [info script]] clock_slew.tcl]
::conduit_read_sdc [file join $constraints conduit_icg_$mode.sdc]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc stats {values} {
  set n [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list $n $min [expr {$sum / $n}] $max]
}
# Whether a clock net is driven, through buffers, by a clock gate
proc behind_gate {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
  }
  return 0
}
proc unit_of {name} {
  set head [lindex [split $name .] 0]
  if {[string match u_* $head]} { return $head }
  return top
}

set out [open $::env(CLOCK_REPORT) w]
proc say {line} {
  upvar #0 out out
  puts $out $line
  puts $line
}

say "Clock report of [file tail $::env(CLOCK_ODB)], mode $mode, corner $corner"
say "Parasitics: [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne {} ? $::env(CLOCK_SPEF) : {estimated from placement}}]"

# Register arrivals by clock and unit
set macro_masters [::clock_arrival::macros]
set arrivals [::clock_arrival::latencies $macro_masters]
if {![dict size $arrivals]} {
  lappend failures "no register has a propagated clock arrival"
}
set means {}
foreach clock {clk_core clk_reg} {
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set all {}
  set by_unit {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set value [ps [lindex [dict values $corners] 0]]
    lappend all $value
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    dict lappend by_unit [unit_of $inst] $value
    if {[behind_gate [[sta::sta_to_db_pin $pin] getNet]]} { dict lappend by_unit "(behind a clock gate)" $value }
  }
  lassign [stats $all] n min mean max
  dict set means $clock $mean
  say ""
  say [format "%s: %d registers, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock $n $min $mean $max [expr {$max - $min}]]
  say [format "  %-22s %7s %8s %8s %8s" unit registers min mean max]
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [stats [dict get $by_unit $unit]] n min mean max
    say [format "  %-22s %7d %8.1f %8.1f %8.1f" $unit $n $min $mean $max]
  }
}

# Macro clock pins and the lead over the registers that drive them (R8)
# Drivers are traced back through logic in the database, because path enumeration leaves extra
# paths on the clock pins' vertices and would spoil the arrivals read after it.
proc driver_clock_pins {inst} {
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
proc rise_arrival {pin} {
  set rising [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $rising clk_core]} { return "" }
  return [ps [lindex [dict values [dict get $rising clk_core]] 0]]
}
say ""
say "Macro lead (earliest and mean arrival of the registers driving each macro, less the macro's clock arrival):"
set macro_count 0
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  incr macro_count
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set clock_values {}
  foreach pin_name {rclk wclk} {
    set value [rise_arrival [get_pins $name/$pin_name]]
    if {$value eq ""} {
      lappend failures "$name/$pin_name has no clk_core arrival"
    } else {
      lappend clock_values $value
    }
  }
  if {![llength $clock_values]} continue
  set macro_arrival [tcl::mathfunc::max {*}$clock_values]
  set driver_values {}
  foreach clock_pin [driver_clock_pins $inst] {
    set value [rise_arrival [get_pins $clock_pin]]
    if {$value ne ""} { lappend driver_values $value }
  }
  if {![llength $driver_values]} {
    lappend failures "$name: no register drives its inputs"
    continue
  }
  lassign [stats $driver_values] n min mean max
  set lead [expr {$min - $macro_arrival}]
  lappend leads $lead
  say [format "  %-40s clock %6.1f ps, %4d drivers %6.1f..%6.1f ps, lead %+6.1f ps (mean %+6.1f)" \
    $name $macro_arrival $n $min $max $lead [expr {$mean - $macro_arrival}]]
  if {[info exists ::env(CLOCK_LEAD_MIN)] && $::env(CLOCK_LEAD_MIN) ne "" && $lead < $::env(CLOCK_LEAD_MIN)} {
    lappend failures [format "%s leads its earliest driver by %.1f ps, under %s" $name $lead $::env(CLOCK_LEAD_MIN)]
  }
}
if {!$macro_count} {
  lappend failures "no fakeregfile_128x64 instance found"
} elseif {[llength $leads]} {
  lassign [stats $leads] n min mean max
  say [format "  lead over the earliest driver: min %+.1f mean %+.1f max %+.1f ps" $min $mean $max]
}

# Path-based skew, as OpenSTA reports it
say ""
say "OpenSTA clock skew (setup and hold):"
foreach check {setup hold} {
  tee -quiet -variable text [list report_clock_skew -$check -digits 1]
  foreach line [split [string trim $text] "\n"] { say "  $line" }
}

# Registers on port paths against the mean arrival
say ""
say "Registers on port paths, furthest from the mean arrival:"
set port_regs {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach clock {clk_core clk_reg} {
  if {![dict exists $arrivals $clock]} continue
  set worst 0
  set worst_name ""
  set count 0
  dict for {pin corners} [dict get $arrivals $clock] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_regs $name]} continue
    incr count
    set off [expr {[ps [lindex [dict values $corners] 0]] - [dict get $means $clock]}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  say [format "  %s: %d registers, furthest %+.1f ps (%s)" $clock $count $worst $worst_name]
}

# Clock path transitions against the constraints' clock-path limit (scripts/clock_slew.tcl)
say ""
set clock_slews [::conduit_clock_path_slews]
set clock_over {}
foreach row $clock_slews {
  if {[lindex $row 1] > $::conduit_clock_path_limit} { lappend clock_over $row }
}
say [format "Clock path transitions: %d pins, limit %.1f ps, %d over, worst:" [llength $clock_slews] \
  $::conduit_clock_path_limit [llength $clock_over]]
foreach row [lrange $clock_slews 0 4] {
  say [format "  %-44s %6.1f ps" {*}$row]
}
if {[llength $clock_over]} {
  lappend failures [format "%d clock path pins over the clock-path transition limit of %.1f ps, worst %s %.1f ps" \
    [llength $clock_over] $::conduit_clock_path_limit {*}[lindex $clock_over 0]]
}

# Hold and setup at a glance
say ""
foreach {kind flag} {setup max hold min} {
  set slack [ps [sta::worst_slack_cmd $flag]]
  set ends [sta::endpoint_violation_count $flag]
  say [format "Worst %s slack %.1f ps, %d violating endpoints" $kind $slack $ends]
}
set hold_by_unit {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    set key port
  } else {
    set key "[unit_of [get_full_name [get_cells -of_objects $pin]]]/[get_property $pin lib_pin_name]"
  }
  dict lappend hold_by_unit $key [ps [get_property $path slack]]
}
if {[dict size $hold_by_unit]} {
  say "Hold violations by unit and pin:"
  foreach key [lsort [dict keys $hold_by_unit]] {
    lassign [stats [dict get $hold_by_unit $key]] n min mean max
    say [format "  %-34s %6d worst %7.1f ps" $key $n $min]
  }
}

close $out
if {[llength $failures]} {
  foreach failure $failures { puts "clock report: FAIL: $failure" }
  exit 1
}
puts "clock report: done"
