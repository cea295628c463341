# Conduit-ICG: geometry of the clock trunk wires for the trunk repair pass
#
# The trunk repair pass (flow/drt_trunks_repair.tcl) finds the trunk nets that the trunk pass left
# with wire on M2 to M5 away from their pins, and routes them again under obstructions that give
# each pin a window of its own. These procedures decode wires, measure their lower-layer wire by the
# rule of scripts/clock_wires.tcl, cut pin windows apart, and cover an area less its windows with
# rectangles.

# Decode a wire into path segments {layer x0 y0 x1 y1} and vias {via x y}, leaving out patches
proc ::conduit_wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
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
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {![llength $last]} {
        error "trunk geometry: a via without a point before it"
      }
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend vias [list $via {*}$last]
    }
  }
  return [list $segments $vias]
}

# Pin boxes of a net, as {x0 y0 x1 y1}
proc ::conduit_pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Lower-layer wire of a trunk net away from its pins: the segments off M6 and M7 whose farther end
# lies more than margin from every pin of the net, as scripts/clock_wires.tcl counts them.
# Returns {count length} in database units.
proc ::conduit_trunk_misses {net margin} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk geometry: [$net getName] has no wire"
  }
  set boxes [::conduit_pin_boxes $net]
  set count 0
  set length 0
  foreach segment [lindex [::conduit_wire_pieces $wire] 0] {
    lassign $segment layer x0 y0 x1 y1
    if {$layer in {M6 M7}} continue
    set nearest ""
    foreach box $boxes {
      lassign $box left bottom right top
      set far 0
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        set far [expr {max($far, $left - $x, $x - $right, $bottom - $y, $y - $top)}]
      }
      if {$nearest eq "" || $far < $nearest} { set nearest $far }
    }
    if {$nearest > $margin} {
      incr count
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [list $count $length]
}

# Metal of a routed wire on the given layers, each box grown by grow($layer), as {layer x0 y0 x1 y1}
proc ::conduit_wire_metal {wire layers grow_name} {
  upvar 1 $grow_name grow
  set tech [ord::get_db_tech]
  lassign [::conduit_wire_pieces $wire] segments vias
  set metal {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    set half [expr {[[$tech findLayer $layer] getWidth] / 2 + $grow($layer)}]
    lappend metal [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
  }
  foreach entry $vias {
    lassign $entry via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      set name [$layer getName]
      lappend metal [list $name [expr {$x + [$box xMin] - $grow($name)}] [expr {$y + [$box yMin] - $grow($name)}] \
        [expr {$x + [$box xMax] + $grow($name)}] [expr {$y + [$box yMax] + $grow($name)}]]
    }
  }
  return $metal
}

# A window around each pin, {net x0 y0 x1 y1} in, {x0 y0 x1 y1} out, reaching past the pin by reach
# and cut back where it meets the window of another pin: halfway between the two pins, less half a
# wall, but never inside the pin. Windows of two pins of one net less than join apart stay joined,
# since wire between them lies within pin access.
proc ::conduit_cut_windows {pins reach join wall} {
  set windows {}
  set count [llength $pins]
  set half [expr {$wall / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] net px0 py0 px1 py1
    set wx0 [expr {$px0 - $reach}]
    set wy0 [expr {$py0 - $reach}]
    set wx1 [expr {$px1 + $reach}]
    set wy1 [expr {$py1 + $reach}]
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} continue
      lassign [lindex $pins $j] other qx0 qy0 qx1 qy1
      # Only pins whose full windows meet
      if {$qx0 - $reach >= $px1 + $reach || $px0 - $reach >= $qx1 + $reach} continue
      if {$qy0 - $reach >= $py1 + $reach || $py0 - $reach >= $qy1 + $reach} continue
      set dx [expr {max($qx0 - $px1, $px0 - $qx1)}]
      set dy [expr {max($qy0 - $py1, $py0 - $qy1)}]
      if {$other eq $net && max($dx, $dy) < $join} continue
      if {$dx < 0 && $dy < 0} continue
      if {$dx >= $dy} {
        if {$qx0 >= $px1} {
          set wx1 [expr {min($wx1, max($px1, ($px1 + $qx0) / 2 - $half))}]
        } else {
          set wx0 [expr {max($wx0, min($px0, ($qx1 + $px0) / 2 + $half))}]
        }
      } else {
        if {$qy0 >= $py1} {
          set wy1 [expr {min($wy1, max($py1, ($py1 + $qy0) / 2 - $half))}]
        } else {
          set wy0 [expr {max($wy0, min($py0, ($qy1 + $py0) / 2 + $half))}]
        }
      }
    }
    lappend windows [list $wx0 $wy0 $wx1 $wy1]
  }
  return $windows
}

# Merge intervals {a b} into a sorted list of disjoint ones
proc ::conduit_merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

# The union of the areas less the union of the windows, as rectangles: cut into bands at every edge,
# take the covered spans less the open ones in each band, and join a span with the same span in the
# band below
proc ::conduit_cover {areas windows} {
  set items {}
  foreach area $areas { lappend items [list area {*}$area] }
  foreach window $windows { lappend items [list window {*}$window] }
  set edges {}
  foreach item $items {
    lappend edges [lindex $item 2] [lindex $item 4]
  }
  set edges [lsort -integer -unique $edges]
  set items [lsort -integer -index 2 $items]
  set next_item 0
  set active {}
  set open {}
  set rects {}
  for {set k 0} {$k + 1 < [llength $edges]} {incr k} {
    set y0 [lindex $edges $k]
    set y1 [lindex $edges [expr {$k + 1}]]
    while {$next_item < [llength $items] && [lindex $items $next_item 2] <= $y0} {
      lappend active [lindex $items $next_item]
      incr next_item
    }
    set kept {}
    set covered {}
    set holes {}
    foreach item $active {
      lassign $item kind x0 iy0 x1 iy1
      if {$iy1 <= $y0} continue
      lappend kept $item
      if {$kind eq "area"} { lappend covered [list $x0 $x1] } else { lappend holes [list $x0 $x1] }
    }
    set active $kept
    set spans {}
    set holes [::conduit_merge_spans $holes]
    foreach span [::conduit_merge_spans $covered] {
      lassign $span a b
      foreach hole $holes {
        lassign $hole h0 h1
        if {$h1 <= $a || $h0 >= $b} continue
        if {$h0 > $a} { lappend spans [list $a $h0] }
        set a [expr {max($a, $h1)}]
        if {$a >= $b} break
      }
      if {$a < $b} { lappend spans [list $a $b] }
    }
    set following {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set following $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set following $span $y0
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
    }
    set open $following
  }
  set top [lindex $edges end]
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}
