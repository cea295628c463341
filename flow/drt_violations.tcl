# Conduit-ICG: sort the violations in a detailed route report by their sources
#
# The first detailed route pass (flow/drt_trunks.tcl) routes the clock trunks under routing
# obstructions that it removes afterwards. A violation whose sources are one net and obstructions
# alone goes with the obstructions. Any other violation stands. The report must exist, and a line
# that is not a violation's type, sources or box, or a violation without its sources, fails the
# reading, so that a change of the report's format is never read as no violation.
#
# Returns a dict: standing (count), with_obstructions (count), lines (the standing violations).
proc ::conduit_route_violations {file} {
  if {![file isfile $file]} {
    error "route violations: no report $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set standing 0
  set with_obstructions 0
  set lines {}
  set kind ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line - type]} {
      if {$kind ne ""} {
        error "route violations: line $number of $file: violation '$kind' has no sources"
      }
      set kind $type
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      if {$kind eq ""} {
        error "route violations: line $number of $file: sources without a violation"
      }
      set nets [regexp -all {net:} $sources]
      set obstructions [regexp -all {obstruction:} $sources]
      if {$nets == 1 && $obstructions > 0 && [regexp -all {\S+:} $sources] == $nets + $obstructions} {
        incr with_obstructions
      } else {
        incr standing
        lappend lines "$kind, srcs:$sources"
      }
      set kind ""
    } elseif {[regexp {^\s*bbox = } $line]} {
      continue
    } else {
      error "route violations: line $number of $file is not read: $line"
    }
  }
  if {$kind ne ""} {
    error "route violations: violation '$kind' at the end of $file has no sources"
  }
  return [dict create standing $standing with_obstructions $with_obstructions lines $lines]
}

# The nets named in standing violations, as returned in lines by ::conduit_route_violations, as a
# sorted list of names as the database spells them (escaped brackets kept). A line that names no net
# fails the reading.
proc ::conduit_violation_nets {lines} {
  set names {}
  foreach line $lines {
    set found [regexp -all -inline {net:([^ ,]+)} $line]
    if {![llength $found]} {
      error "route violations: a standing violation names no net: $line"
    }
    foreach {- name} $found {
      dict set names $name 1
    }
  }
  return [lsort [dict keys $names]]
}
