# Conduit-ICG timing report of one mode and corner

set failures {}
set errors {}

# Late derates that each corner's role must put in force, from the specification's timing table
set expected_derates {
  slow {cell 1.113 macro 1.166}
  fast {cell 1.05 macro 1.10}
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

source [file join [file dirname [info script]] annotation.tcl]

proc main {} {
  set odb_file [need TIMING_ODB]
  set spef [need TIMING_SPEF]
  set corner [need TIMING_CORNER]
  set mode [need TIMING_MODE]
  set libraries [need TIMING_LIBS]
  set report_file [need TIMING_REPORT]
  set path_count 5
  if {[info exists ::env(TIMING_PATHS)] && $::env(TIMING_PATHS) ne ""} { set path_count $::env(TIMING_PATHS) }
  if {$corner ni {slow fast}} { error "TIMING_CORNER is $corner, not slow or fast" }
  if {$mode ni {func shift}} { error "TIMING_MODE is $mode, not func or shift" }
  foreach file [list $odb_file $spef {*}$libraries] {
    if {![file isfile $file]} { error "no file $file" }
  }
  set constraints [file normalize [file join [file dirname [info script]] .. constraints conduit_icg_$mode.sdc]]
  file delete -force $report_file

  # Load the design with this corner's libraries only
  puts "timing: reading $odb_file"
  read_db $odb_file
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }

  # Read the parasitics ahead of the constraints, whose port budgets follow the clock arrivals
  puts "timing: reading $spef"
  read_spef -corner $corner $spef

  # Read the mode's constraints in this corner's role, with the tree built
  puts "timing: reading $constraints in the $corner role"
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1
  read_sdc $constraints

  # Check that every loaded net has parasitics
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    lappend ::errors "[llength $missing] loaded drivers lack parasitics from [file tail $spef], first [lrange $missing 0 4]"
  }

  # Check the derates in force, as the timer holds them
  set written [file rootname $report_file].sdc
  write_sdc -no_timestamp $written
  set derates {}
  set channel [open $written]
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} { lappend derates $line }
  }
  close $channel
  # A derate without -cell_delay or -net_delay covers both, and write_sdc merges equal ones into it.
  set cell_late ""
  set macro_late ""
  foreach line $derates {
    if {[regexp {^set_timing_derate -late ([\d.]+)$} $line -> value]} { set cell_late $value }
  }
  foreach line $derates {
    if {[regexp {^set_timing_derate -cell_delay -late ([\d.]+)$} $line -> value]} { set cell_late $value }
    if {[regexp {^set_timing_derate -cell_delay -late ([\d.]+) \[get_lib_cells \{fakeregfile_128x64/} $line -> value]} {
      set macro_late $value
    }
  }
  dict with ::expected_derates $corner {
    if {$cell_late eq "" || abs($cell_late - $cell) > 1e-4} {
      lappend ::errors "late cell derate is '$cell_late', not $cell"
    }
    if {$macro_late eq "" || abs($macro_late - $macro) > 1e-4} {
      lappend ::errors "late macro derate is '$macro_late', not $macro"
    }
  }

  # Write the report
  set out [open $report_file w]
  puts $out "Timing of [file tail $odb_file], mode $mode, $corner corner"
  puts $out ""
  puts $out "Libraries: [join [lmap library $libraries {file tail $library}] {, }]"
  puts $out "Parasitics: $spef"
  puts $out "Constraints: $constraints, role $corner, clocks propagated"
  puts $out "Setup and hold slack must not be negative, and every loaded net must have parasitics. Transition"
  puts $out "and capacitance violations are listed and counted, and are judged by the sign-off's electrical check."
  puts $out "Derates in force:"
  foreach line $derates {
    puts $out "  $line"
  }
  puts $out ""
  close $out
  foreach {kind flag} {setup max hold min} {
    puts "timing: $kind paths"
    tee -file $report_file -append -quiet [list report_tns -$flag -digits 1]
    tee -file $report_file -append -quiet [list report_wns -$flag -digits 1]
    tee -file $report_file -append -quiet [list report_checks -path_delay $flag -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance input_pin} -format full_clock_expanded -digits 1]
  }
  tee -file $report_file -append -quiet {report_check_types -max_slew -max_capacitance -violators -digits 1}

  # Sum up the mode and corner
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  set setup_tns [ps [sta::total_negative_slack_cmd max]]
  set hold_tns [ps [sta::total_negative_slack_cmd min]]
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    lappend ::errors "no constrained path was found"
  }
  if {$setup < 0} { lappend ::failures [format "setup slack %.1f ps, %d endpoints" $setup $setup_ends] }
  if {$hold < 0} { lappend ::failures [format "hold slack %.1f ps, %d endpoints" $hold $hold_ends] }
  set ::summary [format "%s %s: setup WNS %.1f ps TNS %.1f ps (%d endpoints), hold WNS %.1f ps TNS %.1f ps\
    (%d endpoints), %d transition and %d capacitance violations" $mode $corner $setup $setup_tns $setup_ends \
    $hold $hold_tns $hold_ends $slew $cap]
  set out [open $report_file a]
  puts $out ""
  puts $out "Summary: $::summary"
  foreach problem [concat $::errors $::failures] {
    puts $out "FAIL $problem"
  }
  puts $out [expr {[llength $::errors] + [llength $::failures] ? "FAILED" : "passed"}]
  close $out
  puts "timing: report in $report_file"
  puts "timing: summary $::summary"
}

if {[catch main message]} {
  puts "timing: ERROR $message"
  if {[info exists ::env(TIMING_REPORT)]} {
    set out [open $::env(TIMING_REPORT) a]
    puts $out "ERROR $message"
    close $out
  }
  exit 1
}
foreach problem [concat $errors $failures] {
  puts "timing: FAIL $problem"
}
if {[llength $errors] || [llength $failures]} {
  exit 1
}
puts "timing: passed"
