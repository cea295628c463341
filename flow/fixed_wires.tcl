# Conduit-ICG: mark the routed wire of a net FIXED
#
# The detailed router keeps a net whose wire is FIXED as it is and routes the other nets around it,
# while it may rip up and route again any net whose wire is ROUTED. The wire type is stored in
# each path of the encoded wire, so the wire is decoded and written again with every path FIXED,
# point for point, via for via. Junctions refer to earlier points by their place in the encoded
# wire, so the places are mapped from the old wire to the new one as the new one is written, and
# the copy is decoded again and compared with the old wire, junction points included.

proc ::conduit_wire_ops {wire} {
  # The decoder's getRect takes output arguments that Tcl cannot give, so the offsets of each
  # patch rectangle are read from the encoded wire: opcode 14 (RECT, in the low five bits) with
  # the first offset, then the other three as operands.
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set at {}
  set here {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops [list PATH [$decoder getLayer] NULL]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set place [$decoder getJunctionValue]
        lappend ops [list JUNCTION [$decoder getLayer] NULL $place [dict get $at $place]]
      } \
      $odb::dbWireDecoder_SHORT {
        set place [$decoder getJunctionValue]
        lappend ops [list SHORT [$decoder getLayer] $place [dict get $at $place]]
      } \
      $odb::dbWireDecoder_VWIRE {
        set place [$decoder getJunctionValue]
        lappend ops [list VWIRE [$decoder getLayer] $place [dict get $at $place]]
      } \
      $odb::dbWireDecoder_POINT {
        set here [lrange [$decoder getPoint] 0 1]
        dict set at [$decoder getJunctionId] $here
        lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set here [lrange [$decoder getPoint_ext] 0 1]
        dict set at [$decoder getJunctionId] $here
        lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        dict set at [$decoder getJunctionId] $here
        lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set at [$decoder getJunctionId] $here
        lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        if {![llength $rects]} {
          error "fixed wires: [[$wire getNet] getName] has more patch rectangles than the encoded wire shows"
        }
        lappend ops [list RECT {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend ops [list ITERM [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list BTERM [$decoder getBTerm]]
      } \
      $odb::dbWireDecoder_RULE {
        # A path's non-default rule follows the path's own opcode
        set last [lindex $ops end]
        if {[lindex $last 0] ni {PATH JUNCTION} || [lindex $last 2] ne "NULL"} {
          error "fixed wires: [[$wire getNet] getName] has a rule that follows no path"
        }
        lset ops end 2 [$decoder getRule]
      } \
      default {
        error "fixed wires: opcode $opcode of [[$wire getNet] getName] cannot be copied"
      }
  }
  if {[llength $rects]} {
    error "fixed wires: [[$wire getNet] getName] has patch rectangles that the decoder did not give"
  }
  return $ops
}

# The ops of a wire with the junction places and object handles left out, for comparing two wires
proc ::conduit_wire_shape {ops} {
  set shape {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH {
        set rule [lindex $op 2]
        lappend shape [list PATH [[lindex $op 1] getName] [expr {$rule eq "NULL" ? "" : [$rule getId]}]]
      }
      JUNCTION {
        set rule [lindex $op 2]
        lappend shape [list JUNCTION [[lindex $op 1] getName] [expr {$rule eq "NULL" ? "" : [$rule getId]}] [lindex $op 4]]
      }
      SHORT - VWIRE { lappend shape [list [lindex $op 0] [[lindex $op 1] getName] [lindex $op 3]] }
      POINT - POINT_EXT { lappend shape [lreplace $op 1 1] }
      VIA - TECH_VIA { lappend shape [list [lindex $op 0] [[lindex $op 2] getName]] }
      ITERM { lappend shape [list ITERM [[lindex $op 1] getId]] }
      BTERM { lappend shape [list BTERM [[lindex $op 1] getId]] }
      default { lappend shape $op }
    }
  }
  return $shape
}

proc ::conduit_fix_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "fixed wires: [$net getName] has no wire"
  }
  set ops [::conduit_wire_ops $wire]
  set fixed FIXED
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set places {}
  foreach op $ops {
    set kind [lindex $op 0]
    switch -- $kind {
      PATH {
        lassign $op - layer rule
        if {$rule ne "NULL"} { $encoder newPath $layer $fixed $rule } else { $encoder newPath $layer $fixed }
      }
      JUNCTION {
        lassign $op - layer rule place -
        if {![dict exists $places $place]} {
          error "fixed wires: [$net getName] branches from place $place, which was not written"
        }
        set new_place [dict get $places $place]
        if {$rule ne "NULL"} { $encoder newPath $new_place $fixed $rule } else { $encoder newPath $new_place $fixed }
      }
      SHORT {
        lassign $op - layer place -
        $encoder newPathShort [dict get $places $place] $layer $fixed
      }
      VWIRE {
        lassign $op - layer place -
        $encoder newPathVirtualWire [dict get $places $place] $layer $fixed
      }
      POINT {
        lassign $op - place x y
        dict set places $place [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op - place x y ext
        dict set places $place [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $op - place via
        dict set places $place [$encoder addVia $via]
      }
      TECH_VIA {
        lassign $op - place via
        dict set places $place [$encoder addTechVia $via]
      }
      RECT {
        lassign $op - x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      ITERM { $encoder addITerm [lindex $op 1] }
      BTERM { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
  $net setWireType $fixed
  set copy [::conduit_wire_ops $wire]
  if {[::conduit_wire_shape $copy] ne [::conduit_wire_shape $ops]} {
    error "fixed wires: the FIXED copy of [$net getName] differs from its routed wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE] && [$decoder getWireType] ne "FIXED"} {
      error "fixed wires: a path of [$net getName] reads back as [$decoder getWireType]"
    }
  }
  return [llength $ops]
}
