# Conduit-ICG trial: where the clock trunk wire off M6 and M7 lies
#
# Not part of the build.
# It reads PROBE_ODB (a routed database), walks both clock trees as scripts/clock_wires.tcl does, and
# writes to PROBE_OUT every trunk segment on M2 to M5 more than one gcell pitch from all pins of its
# net, with the layers of the net's guides that hold both of its ends. With PROBE_USE set it also
# counts, in the gcell at each segment's middle, the other nets' wire pieces and the power strap
# shapes on M6 and M7, written to PROBE_OUT.use. Run as
#   PROBE_ODB=5_2_route_drt.odb PROBE_OUT=probe.txt PROBE_USE=1 openroad -no_init -exit trunk_probe.tcl
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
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
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
puts "gcell pitch [expr {double($pitch)/$dbu}] um"
set nets {}
foreach port {clk_core clk_reg} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]; set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    set regs 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set m [[$iterm getInst] getMaster]
      if {[$m isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$m getName]]} { incr regs } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} [$m getName]]} {
        foreach o [[$iterm getInst] getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend queue [$o getNet] } }
      }
    }
    dict set nets [$net getName] [list $net $regs]
  }
}
array set sum {}
set out [open $::env(PROBE_OUT) w]
dict for {name entry} $nets {
  lassign $entry net regs
  if {$regs} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]; lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set guides {}
  foreach g [$net getGuides] { set b [$g getBox]; lappend guides [list [[$g getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
  foreach seg [wire_segments $wire] {
    lassign $seg layer x0 y0 x1 y1
    if {$layer in {M6 M7}} continue
    set near ""
    foreach box $boxes {
      lassign $box l b r t
      set far 0
      foreach {x y} [list $x0 $y0 $x1 $y1] { set far [expr {max($far, $l-$x, $x-$r, $b-$y, $y-$t)}] }
      if {$near eq "" || $far < $near} { set near $far }
    }
    if {$near <= $pitch} continue
    set len [expr {abs($x1-$x0)+abs($y1-$y0)}]
    # guide layers covering the segment's both ends
    set cover {}
    foreach g $guides {
      lassign $g gl gx0 gy0 gx1 gy1
      set inside 1
      foreach {x y} [list $x0 $y0 $x1 $y1] { if {$x < $gx0 || $x > $gx1 || $y < $gy0 || $y > $gy1} { set inside 0 } }
      if {$inside} { dict set cover $gl 1 }
      }
    set cl [lsort [dict keys $cover]]
    set key [expr {$layer in $cl ? "in-own-layer-guide" : ([llength $cl] ? "guide-other-layers" : "no-guide")}]
    set sum($key) [expr {([info exists sum($key)] ? $sum($key) : 0) + $len}]
    # the driver cell
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv "[[$it getInst] getName]/[[[$it getInst] getMaster] getName]" } }
    puts $out [format "%-40s %-4s %8.3f (%8.3f,%8.3f)-(%8.3f,%8.3f) near %6.2f gc %-20s guides {%s} drv %s fanout %d" $name $layer [expr {double($len)/$dbu}] [expr {double($x0)/$dbu}] [expr {double($y0)/$dbu}] [expr {double($x1)/$dbu}] [expr {double($y1)/$dbu}] [expr {double($near)/$pitch}] $key $cl $drv [llength [$net getITerms]]]
  }
}
close $out
foreach k [array names sum] { puts [format "%-22s %9.1f um" $k [expr {double($sum($k))/$dbu}]] }

# Local use of M6 and M7 by every net, per gcell, for the problem segments' gcells
if {[info exists ::env(PROBE_USE)]} {
  set xs [$grid getGridX]; set ys [$grid getGridY]
  proc gidx {lines v} { set lo 0; set hi [expr {[llength $lines]-1}]; while {$lo < $hi} { set m [expr {($lo+$hi+1)/2}]; if {[lindex $lines $m] <= $v} { set lo $m } else { set hi [expr {$m-1}] } }; return $lo }
  array set use {}
  set n 0
  foreach net [$block getNets] {
    set w [$net getWire]
    if {$w eq "NULL"} continue
    foreach seg [wire_segments $w] {
      lassign $seg layer x0 y0 x1 y1
      if {$layer ni {M6 M7}} continue
      set i0 [gidx $xs [expr {min($x0,$x1)}]]; set i1 [gidx $xs [expr {max($x0,$x1)}]]
      set j0 [gidx $ys [expr {min($y0,$y1)}]]; set j1 [gidx $ys [expr {max($y0,$y1)}]]
      for {set i $i0} {$i <= $i1} {incr i} { for {set j $j0} {$j <= $j1} {incr j} {
        set k "$layer,$i,$j"; if {[info exists use($k)]} { incr use($k) } else { set use($k) 1 } } }
    }
    incr n
  }
  # special wires (power) on M6/M7 per gcell: count shapes
  array set pdn {}
  foreach sn [$block getNets] {
    if {![$sn isSpecial]} continue
    foreach sw [$sn getSWires] { foreach box [$sw getWires] {
      if {[$box isVia]} continue
      set l [[$box getTechLayer] getName]
      if {$l ni {M6 M7}} continue
      set i0 [gidx $xs [$box xMin]]; set i1 [gidx $xs [$box xMax]]; set j0 [gidx $ys [$box yMin]]; set j1 [gidx $ys [$box yMax]]
      for {set i $i0} {$i <= $i1} {incr i} { for {set j $j0} {$j <= $j1} {incr j} { set k "$l,$i,$j"; if {[info exists pdn($k)]} { incr pdn($k) } else { set pdn($k) 1 } } }
    } }
  }
  set in [open $::env(PROBE_OUT)]; set rows [split [read $in] "\n"]; close $in
  set out [open $::env(PROBE_OUT).use w]
  foreach row $rows {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+) \(\s*([-0-9.]+),\s*([-0-9.]+)\)-\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $row -> name layer len x0 y0 x1 y1]} continue
    set xm [expr {round(($x0+$x1)/2.0*$dbu)}]; set ym [expr {round(($y0+$y1)/2.0*$dbu)}]
    set i [gidx $xs $xm]; set j [gidx $ys $ym]
    set txt ""
    foreach l {M6 M7} {
      set k "$l,$i,$j"
      append txt [format " %s nets %3d pdn %3d" $l [expr {[info exists use($k)] ? $use($k) : 0}] [expr {[info exists pdn($k)] ? $pdn($k) : 0}]]
    }
    puts $out "$row |$txt gcell $i $j"
  }
  close $out
  puts "use: $n nets decoded"
}
