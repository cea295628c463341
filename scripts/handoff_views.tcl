# Conduit-ICG hand-off views

set design conduit_icg

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc written {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file was not written"
  }
  puts "handoff: wrote $file ([file size $file] bytes)"
}

source [file join [file dirname [info script]] annotation.tcl]

# Copy the constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc, so the model is written
# from a copy that leaves set_driving_cell out, and the top level applies its own drivers.
proc model_constraints {source_dir copy_dir mode} {
  file mkdir $copy_dir
  file copy -force $source_dir/conduit_icg_$mode.sdc $copy_dir/conduit_icg_$mode.sdc
  set channel [open $source_dir/conduit_icg.sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set dropped 0
  set channel [open $copy_dir/conduit_icg.sdc w]
  puts $channel "# Copy of constraints/conduit_icg.sdc for write_timing_model, without set_driving_cell"
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      puts $channel "# $line"
      incr dropped
    } else {
      puts $channel $line
    }
  }
  close $channel
  if {$dropped != 1} {
    error "found $dropped set_driving_cell lines in $source_dir/conduit_icg.sdc, not one"
  }
  puts "handoff: wrote $copy_dir/conduit_icg.sdc without set_driving_cell"
  return $copy_dir/conduit_icg_$mode.sdc
}

# Largest clock-to-output of each output pin of a Liberty model, in the model's time unit
proc clock_to_output {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  set starts [regexp -all -inline -indices {pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $starts [expr {2 * $index}]] first
    lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
    set name [string range $text $name_first $name_last]
    set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] - 1 : "end"}]
    set body [string range $text $first $last]
    if {![regexp {direction\s*:\s*"?output"?} $body]} continue
    set groups [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body]
    for {set group_index 0} {$group_index < [llength $groups]} {incr group_index} {
      set group_first [lindex $groups $group_index 0]
      set group_last [expr {$group_index + 1 < [llength $groups] ? [lindex $groups [expr {$group_index + 1}] 0] - 1 : "end"}]
      set group [string range $body $group_first $group_last]
      if {![regexp {timing_type\s*:\s*"?(rising_edge|falling_edge)"?} $group]} continue
      foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $group] {
        foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values] {
          if {![dict exists $found $name] || $value > [dict get $found $name]} { dict set found $name $value }
        }
      }
    }
  }
  return $found
}

proc check_views {dir files} {
  set problems {}
  foreach file $files {
    if {![file isfile $dir/$file] || [file size $dir/$file] == 0} {
      lappend problems "$dir/$file is missing or empty"
    } else {
      puts [format "handoff: %-28s %12d bytes" $file [file size $dir/$file]]
    }
  }
  if {[llength $problems]} { return $problems }

  # Compare the clock-to-output of the two corners' models
  set slow [clock_to_output $dir/[set ::design]_slow.lib]
  set fast [clock_to_output $dir/[set ::design]_fast.lib]
  if {![dict size $slow] || ![dict size $fast]} {
    return [list "no clock-to-output arc found in the Liberty models"]
  }
  set compared 0
  set worst_slow 0
  set worst_fast 0
  dict for {pin value} $slow {
    if {![dict exists $fast $pin]} {
      lappend problems "$pin has a clock-to-output arc at slow and none at fast"
      continue
    }
    incr compared
    set worst_slow [expr {max($worst_slow, $value)}]
    set worst_fast [expr {max($worst_fast, [dict get $fast $pin])}]
    if {[dict get $fast $pin] >= $value} {
      lappend problems "$pin clock-to-output is [dict get $fast $pin] at fast, not below the $value at slow"
    }
  }
  puts "handoff: clock-to-output of $compared outputs, largest $worst_slow at slow and $worst_fast at fast"
  return $problems
}

# List the views and how each was made
proc write_manifest {dir files} {
  set made {
    .gds "copy of the final GDS, macros as black boxes"
    .lef "write_abstract_lef -bloat_occupied_layers"
    .v "write_verilog, physical-only cells left out"
    _slow.lib "write_timing_model, slow corner alone with the aging derate, mode func, set_driving_cell left out"
    _fast.lib "write_timing_model, fast corner alone, mode func, set_driving_cell left out"
    _slow.spef "copy of the final SPEF"
    _fast.spef "copy of the final SPEF (the kit has one extraction corner)"
    _func.sdc "write_sdc of mode func in the slow corner's role (aging derate)"
    _shift.sdc "write_sdc of mode shift in the slow corner's role (aging derate)"
  }
  set channel [open $dir/$::design.views.txt w]
  puts $channel [format "%-24s %12s  %s" view bytes "made by"]
  foreach file $files {
    set suffix [string range $file [string length $::design] end]
    puts $channel [format "%-24s %12d  %s" $file [file size $dir/$file] [dict get $made $suffix]]
  }
  close $channel
  puts "handoff: listed the views in $dir/$::design.views.txt"
}

proc main {} {
  set dir [need HANDOFF_DIR]
  set views [need HANDOFF_VIEWS]
  foreach view $views {
    if {$view ni {liberty lef verilog sdc check}} { error "unknown view $view" }
  }

  # Check the finished set of views
  if {"check" in $views} {
    set files {}
    foreach suffix {.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc} {
      lappend files $::design$suffix
    }
    set problems [check_views $dir $files]
    if {[llength $problems]} { error "[llength $problems] problems: [join [lrange $problems 0 2] {; }]" }
    write_manifest $dir $files
    return
  }

  set odb_file [need HANDOFF_ODB]
  set spef [need HANDOFF_SPEF]
  set corner [need HANDOFF_CORNER]
  set libraries [need HANDOFF_LIBS]
  set work [need HANDOFF_WORK]
  set mode func
  if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""} {
    set mode $::env(HANDOFF_MODE)
  }
  if {$corner ni {slow fast}} { error "HANDOFF_CORNER is $corner, not slow or fast" }
  if {$mode ni {func shift}} { error "HANDOFF_MODE is $mode, not func or shift" }
  if {"liberty" in $views && "sdc" in $views} { error "the Liberty and SDC views read different constraints" }
  foreach file [list $odb_file $spef {*}$libraries] {
    if {![file isfile $file]} { error "no file $file" }
  }
  set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
  set design $::design
  file mkdir $dir $work

  # Load the design with this corner's libraries only
  # With both corners loaded, the fast model would get the slow corner's clock-to-output.
  puts "handoff: reading $odb_file at the $corner corner"
  read_db $odb_file
  define_corners $corner
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $spef
  set missing [unannotated_drivers]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers lack parasitics from $spef, first [lrange $missing 0 4]"
  }
  set ::env(SIGNOFF_ROLE) $corner
  set ::clock_tree_built 1

  # Write the timing model
  if {"liberty" in $views} {
    set model_sdc [model_constraints $constraints $work/model_constraints $mode]
    puts "handoff: reading $model_sdc in the $corner role"
    read_sdc $model_sdc
    set liberty $dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
    written $liberty
  }

  # Write the mode's constraints as the block was timed with them
  if {"sdc" in $views} {
    puts "handoff: reading $constraints/conduit_icg_$mode.sdc in the $corner role"
    read_sdc $constraints/conduit_icg_$mode.sdc
    write_sdc -no_timestamp $dir/${design}_$mode.sdc
    written $dir/${design}_$mode.sdc
  }

  # Write the abstract and the netlist
  if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
    written $dir/$design.lef
  }
  if {"verilog" in $views} {
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
      if {![llength $signals]} { dict set physical [$master getName] 1 }
    }
    puts "handoff: leaving [join [dict keys $physical] {, }] out of the netlist"
    write_verilog -remove_cells [dict keys $physical] $dir/$design.v
    written $dir/$design.v
  }
}

if {[catch main message]} {
  puts "handoff: ERROR $message"
  exit 1
}
puts "handoff: done"
