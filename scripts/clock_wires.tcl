# Conduit-ICG clock wires by layer

set clock_ports {clk_core clk_reg}
set trunk_layers {M6 M7}
set failures {}
set summary {}
array set totals {}
set bands {1 2 4 8}
set band_count {}
set band_length {}

# Allow pin access within one gcell pitch of a pin
# That is the reach of the global router's lower-layer guides at the pins of a trunk net. Farther
# lower-layer wire counts as trunk off M6 and M7, and the report sorts it by distance.
set access_um ""
if {[info exists ::env(CLOCK_PIN_ACCESS)] && $::env(CLOCK_PIN_ACCESS) ne ""} {
  set access_um $::env(CLOCK_PIN_ACCESS)
}

proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} [$master getName]]
}

proc is_register {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc band_of {gcells} {
  set index 0
  foreach limit $::bands {
    if {$gcells <= $limit} { return $index }
    incr index
  }
  return $index
}

proc add {name key length} {
  upvar #0 $name totals
  if {![info exists totals($key)]} { set totals($key) 0 }
  set totals($key) [expr {$totals($key) + $length}]
}

# Decode a wire into segments {layer x0 y0 x1 y1}, leaving out vias and patches
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $point x y
      if {[llength $last] && ($x != [lindex $last 0] || $y != [lindex $last 1])} {
        lappend segments [list [[$decoder getLayer] getName] {*}$last $x $y]
      }
      set last [list $x $y]
    }
  }
  return $segments
}

# Distance of a segment from the nearest pin, as the farther of its two ends
proc reach {boxes x0 y0 x1 y1} {
  set nearest ""
  foreach box $boxes {
    lassign $box left bottom right top
    set far 0
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      set far [expr {max($far, $left - $x, $x - $right, $bottom - $y, $y - $top)}]
    }
    if {$nearest eq "" || $far < $nearest} { set nearest $far }
  }
  return [expr {max($nearest, 0)}]
}

proc main {} {
  set odb_file $::env(CLOCK_ODB)
  set report_file $::env(CLOCK_WIRE_REPORT)
  if {![file isfile $odb_file]} {
    error "no database $odb_file"
  }
  puts "clock wires: reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  if {$::access_um eq ""} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
      error "the database has no gcell grid, so set CLOCK_PIN_ACCESS"
    }
    set ::access_um [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
    set ::access_source "one gcell pitch"
  } else {
    set ::access_source "CLOCK_PIN_ACCESS"
  }
  set margin [expr {round($::access_um * $::dbu)}]

  # Walk each tree from its port through buffers, inverters and clock gates
  set nets {}
  set sinks {}
  foreach clock $::clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no clock port $clock"
      continue
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name [$net getName]
      if {[dict exists $nets $name]} {
        if {[lindex [dict get $nets $name] 0] ne $clock} {
          fail "net $name carries both [lindex [dict get $nets $name] 0] and $clock"
        }
        continue
      }
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $master]} {
          incr registers
          dict incr sinks $clock
        } elseif {[is_tree_cell $master]} {
          set next [output_net $inst]
          if {$next ne "NULL"} { lappend queue $next }
        } else {
          fail "$name drives [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]), which is neither a tree cell nor a register"
        }
      }
      dict set nets $name [list $clock [expr {$registers ? "leaf" : "trunk"}] $net]
    }
  }
  foreach clock $::clock_ports {
    set counts [dict create trunk 0 leaf 0]
    dict for {name entry} $nets {
      if {[lindex $entry 0] eq $clock} { dict incr counts [lindex $entry 1] }
    }
    set registers [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : 0}]
    puts "clock wires: $clock has [dict get $counts trunk] trunk nets, [dict get $counts leaf] leaf nets, $registers register clock pins"
    dict set ::summary $clock [list [dict get $counts trunk] [dict get $counts leaf] $registers]
    if {![dict get $counts trunk] || !$registers} {
      fail "$clock has [dict get $counts trunk] trunk nets and $registers register clock pins, so its tree was not found"
    }
  }

  # Decode every tree net and sort its segments
  set rows {}
  set unrouted {}
  set largest_access 0
  foreach name [lsort [dict keys $nets]] {
    lassign [dict get $nets $name] clock kind net
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    set segments [wire_segments $wire]
    if {![llength $segments]} {
      lappend unrouted $name
      continue
    }
    if {$kind eq "leaf"} {
      foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        add ::totals "$clock leaf $layer" [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      continue
    }

    # Sort the segments off M6 and M7 by their distance from the nearest pin of the net
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set use trunk
      if {$layer ni $::trunk_layers} {
        set distance [reach $boxes $x0 $y0 $x1 $y1]
        set band [band_of [expr {double($distance) / $margin}]]
        dict incr ::band_count $band
        dict set ::band_length $band [expr {([dict exists $::band_length $band] ? [dict get $::band_length $band] : 0) + $length}]
        if {$distance <= $margin} {
          set use access
          set largest_access [expr {max($largest_access, $length)}]
        } else {
          fail [format "trunk segment of %s on %s, %.3f um from (%.3f, %.3f) to (%.3f, %.3f), %.3f um from the nearest pin" \
            $name $layer [um $length] [um $x0] [um $y0] [um $x1] [um $y1] [um $distance]]
        }
      }
      add ::totals "$clock $use $layer" $length
      lappend rows [format "%-8s %-56s %-6s %-5s %9.3f  (%8.3f, %8.3f)  (%8.3f, %8.3f)" $clock $name $use $layer \
        [um $length] [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] of [dict size $nets] clock nets have no routed wire, first [lrange $unrouted 0 2]"
  }

  # Write the report
  set report [open $report_file w]
  puts $report "Clock wires of [file tail $odb_file]"
  puts $report ""
  puts $report "The clock trees are walked from the ports [join $::clock_ports { and }] through buffers, inverters and clock gates."
  puts $report "A leaf net connects at least one register clock pin (flip-flop, latch or macro clock pin), and may"
  puts $report "also drive tree cells. A trunk net drives only buffers, inverters and clock gates. This is the"
  puts $report "global router's split, except that the router counts a net that clocks only macro write ports as"
  puts $report "trunk, because the Liberty model gives wclk no clock-to-output arc. Trunk segments must run on"
  puts $report "[join $::trunk_layers { and }]. A trunk segment on another layer is pin access when both of its ends lie within"
  puts $report "$::access_um um ($::access_source) of one pin of its net, because the global router gives a trunk net"
  puts $report "lower-layer guides only in the gcells of its pins. The detailed router also leaves the guides by"
  puts $report "a gcell or two at some pins, so the wire beyond is listed by its distance from the nearest pin."
  puts $report "The largest pin access segment is [format %.3f [um $largest_access]] um. Vias and patches are not segments."
  puts $report "Lengths are in um."
  foreach clock $::clock_ports {
    if {![dict exists $::summary $clock]} continue
    lassign [dict get $::summary $clock] trunk leaf registers
    puts $report ""
    puts $report "$clock: $trunk trunk nets, $leaf leaf nets, $registers register clock pins"
    puts $report [format "  %-6s %12s %12s %12s" layer trunk "pin access" leaf]
    set layers {}
    foreach key [array names ::totals "$clock *"] { lappend layers [lindex $key 2] }
    foreach layer [lsort -unique -dictionary $layers] {
      set row [list $layer]
      foreach use {trunk access leaf} {
        set key "$clock $use $layer"
        lappend row [expr {[info exists ::totals($key)] ? [um $::totals($key)] : 0.0}]
      }
      puts $report [format "  %-6s %12.1f %12.1f %12.1f" {*}$row]
    }
  }
  puts $report ""
  puts $report "Trunk wire off [join $::trunk_layers { and }] by distance from the nearest pin of its net, in gcell pitches:"
  puts $report [format "  %-14s %9s %12s" distance segments length]
  set low 0
  for {set band 0} {$band <= [llength $::bands]} {incr band} {
    set label [expr {$band < [llength $::bands] ? "$low to [lindex $::bands $band]" : "over $low"}]
    if {$band < [llength $::bands]} { set low [lindex $::bands $band] }
    if {![dict exists $::band_count $band]} continue
    puts $report [format "  %-14s %9d %12.1f" $label [dict get $::band_count $band] [um [dict get $::band_length $band]]]
  }
  puts $report ""
  puts $report "Trunk segments:"
  puts $report [format "%-8s %-56s %-6s %-5s %9s  %-20s  %-20s" clock net use layer length from to]
  foreach row $rows {
    puts $report $row
  }
  puts $report ""
  if {[llength $::failures]} {
    foreach failure $::failures {
      puts $report "FAIL $failure"
    }
    puts $report "FAILED, [llength $::failures] problems"
  } else {
    puts $report "passed"
  }
  close $report
  puts "clock wires: [llength $rows] trunk segments, largest pin access [format %.3f [um $largest_access]] um"
  puts "clock wires: report in $report_file"
}

if {[catch main message]} {
  puts "clock wires: ERROR $message"
  if {[info exists ::env(CLOCK_WIRE_REPORT)]} {
    set report [open $::env(CLOCK_WIRE_REPORT) w]
    puts $report "ERROR $message"
    close $report
  }
  exit 1
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "clock wires: FAIL $failure"
  }
  puts "clock wires: FAILED, [llength $failures] problems"
  exit 1
}
puts "clock wires: passed"
