# Parasitic annotation check

# Whether a driver has no load, and so nothing to annotate
proc drives_nothing {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} { return 0 }
    set bterm [sta::sta_to_db_port $port]
    if {$bterm eq "NULL"} { return 0 }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} { return 1 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
}

# List the loaded drivers that the parasitics leave out, in whole or in part
# Dummy clock loads and unused outputs drive nothing, so no SPEF holds them. Each unannotated
# driver is looked up in the database, so a wholly wrong SPEF is stopped before that.
proc unannotated_drivers {} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set unloaded 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set item [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $item -> count kind]} {
      set section $kind
      dict set counts $kind $count
      if {$count > 1000} {
        error "$count drivers are $kind, so the parasitics are not those of this design"
      }
    } elseif {$item eq ""} {
      continue
    } elseif {$section eq "unannotated" && [drives_nothing $item]} {
      incr unloaded
    } elseif {$section ne ""} {
      lappend missing "$item ($section)"
    } else {
      error "unparsed annotation line '$line'"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    error "report_parasitic_annotation gave no counts"
  }
  puts "annotation: [dict get $counts unannotated] drivers without parasitics, $unloaded of them with no load"
  puts "annotation: [dict get $counts {partially unannotated}] drivers with part of their parasitics"
  return $missing
}
