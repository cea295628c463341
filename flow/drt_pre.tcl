# Conduit-ICG detailed route, before routing

# Lift the clock trunks to M6 and M7
# The clock trunks must run on M6 and M7 only, and leaves may use lower layers. A trunk net is a
# clock net that drives only buffers, inverters and clock gates, as scripts/clock_wires.tcl walks
# the trees. The global router keeps its clock layer range only on nets that reach no register
# clock pin, so nets into clock gates get no range, and in the second layout some buffer-only nets
# got M4 and M5 guides as well. Here every guide of a trunk net on M2 to M5 that is not a pin's own
# gcell moves to M6 if it runs along a horizontal layer (M2, M4) and to M7 if along a vertical one
# (M3, M5), which keeps the route's shape, and each pin's gcell gets guides on every layer from M1
# to M7, so that the via stack at the pin reaches the lifted route. The detailed router routes
# within the guides.
#
# Widen the trunk guides on M6 and M7 across their run
# A gcell is 0.57 um, narrower than the power straps: a VDD and VSS pair takes 0.672 um of M6 and
# 1.248 um of M7. In the seventh layout's first route, the trunk wire left on M4 and M5 far from
# the pins lay under the straps: the lower-layer routes that the global router gave these nets ran
# in gcell rows and columns that the M6 and M7 straps cover, a lifted guide there had no free
# track, and the detailed router went back down to M4 or M5. The longest such pieces (M5 at x =
# 91.068, 58.428, 37.020 and 69.324 um, M4 at y = 89.196 and 40.572 um) all lie within a strap
# of flow/pdn.tcl. Every trunk guide on M6 (horizontal) now reaches three gcells (1.71 um) up and
# down, and every one on M7 (vertical) three gcells left and right, which clears a strap pair. M6
# and M7 carry about 9% and 1.5% of their capacity at global route, so the wider guides take no
# tracks that signals need.
set ::conduit_trunk_widen 3

proc ::conduit_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set seen {}
  foreach port {clk_core clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "drt: no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
          incr registers
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        }
      }
      if {!$registers} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

proc ::conduit_lift_trunk {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set lift {M2 M6 M3 M7 M4 M6 M5 M7}

  # The gcells under each pin
  set die [$block getDieArea]
  set pin_cells {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set i0 [::conduit_grid_index $xs [$box xMin]]
    set i1 [::conduit_grid_index $xs [$box xMax]]
    set j0 [::conduit_grid_index $ys [$box yMin]]
    set j1 [::conduit_grid_index $ys [$box yMax]]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set x0 [lindex $xs $i]
        set y0 [lindex $ys $j]
        set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
        set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
        dict set pin_cells "$x0 $y0 $x1 $y1" 1
      }
    }
  }

  set moved 0
  set kept {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set rect "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {![dict exists $lift $layer] || [dict exists $pin_cells $rect]} {
      lappend kept [list $layer $rect]
      continue
    }
    lappend kept [list [dict get $lift $layer] $rect]
    incr moved
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set made {}
  foreach entry $kept {
    dict set made $entry 1
  }
  foreach rect [dict keys $pin_cells] {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      dict set made [list $layer $rect] 1
    }
  }
  set reach_x [expr {$::conduit_trunk_widen * ([lindex $xs 1] - [lindex $xs 0])}]
  set reach_y [expr {$::conduit_trunk_widen * ([lindex $ys 1] - [lindex $ys 0])}]
  foreach entry [dict keys $made] {
    lassign $entry layer rect
    lassign $rect x0 y0 x1 y1
    if {$layer eq "M6"} {
      set rect [list $x0 [expr {max([$die yMin], $y0 - $reach_y)}] $x1 [expr {min([$die yMax], $y1 + $reach_y)}]]
    } elseif {$layer eq "M7"} {
      set rect [list [expr {max([$die xMin], $x0 - $reach_x)}] $y0 [expr {min([$die xMax], $x1 + $reach_x)}] $y1]
    }
    set tech_layer [$tech findLayer $layer]
    set via_layer [expr {$layer eq "M7" ? $tech_layer : [$tech findRoutingLayer [expr {[$tech_layer getRoutingLevel] + 1}]]}]
    lassign $rect x0 y0 x1 y1
    odb::dbGuide_create $net $tech_layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return $moved
}

proc ::conduit_grid_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}

# The trunk repair pass (flow/drt_trunks_repair.tcl) reads the trunk pass's database, whose guides
# are lifted already, and takes the procedures above alone
if {[info exists ::conduit_drt_procs_only] && $::conduit_drt_procs_only} {
  return
}

set lifted_nets 0
set lifted_guides 0
set trunks [::conduit_trunk_nets]
foreach net $trunks {
  set moved [::conduit_lift_trunk $net]
  if {$moved} {
    incr lifted_nets
    incr lifted_guides $moved
  }
}
puts "drt: [llength $trunks] clock trunk nets, $lifted_guides guides of $lifted_nets nets lifted to M6 and M7, every trunk guide on M6 and M7 widened by $::conduit_trunk_widen gcells"
