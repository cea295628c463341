# Conduit-ICG trial: one buffer under each clock gate
#
# Not part of the build. The tree builder puts a small tree of buffers under each of the 64 clock
# gates of the state filter's valid bits, and the nets of those trees drive only buffers, so
# scripts/clock_wires.tcl counts them as trunk nets. This probe reads a database after the clock
# tree (IN_ODB), times it at the slow corner in mode func with placement parasitics and clock
# wires estimated on M3, replaces the tree under each gate by one buffer that drives the gate's
# 32 registers, and reports the worst clock transition at the buffer inputs and at the registers,
# with the buffer placed beside the gate or at the centre of its registers, for three buffer
# sizes, against the 50 ps limit on clock paths. Insertion delay and skew are not judged.
#
# Run from the project's root on the thirteenth layout's 4_cts.odb:
#   IN_ODB=build/flow/lanes2/results/asap7/conduit_icg/base/4_cts.odb \
#     openroad -no_init -exit runs/trials/gate_single_buffer.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/conduit_icg_func.sdc
set_wire_rc -clock -layer M3
set block [ord::get_db_block]

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Walk a gate's tree: {buffers register_clock_pins}
proc gate_tree {gate} {
  set todo [list [[$gate findITerm GCLK] getNet]]
  set buffers {}
  set sinks {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend buffers $inst
        lappend todo {*}[output_nets $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc worst_sink_slew {gates} {
  set worst 0
  set count 0
  foreach gate $gates {
    foreach iterm [lindex [gate_tree $gate] 1] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max_rise]
      if {$slew eq ""} { error "gate_direct_drive: no slew at [get_full_name $pin]" }
      if {$slew > $worst} { set worst $slew }
      incr count
    }
  }
  return [format "%d register clock pins, worst transition %.1f ps" $count $worst]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] == 0} { error "gate_single_buffer: no clock gates in $::env(IN_ODB)" }
estimate_parasitics -placement
puts "gate_single_buffer: [llength $gates] gates, as built: [worst_sink_slew $gates]"

# Replace each gate's tree by one buffer
set removed 0
set index 0
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set new_buffers {}
foreach gate $gates {
  lassign [gate_tree $gate] buffers sinks
  set gate_net [[$gate findITerm GCLK] getNet]
  set leaf_net [odb::dbNet_create $block gate_leaf_$index]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  foreach buffer $buffers {
    set nets [output_nets $buffer]
    odb::dbInst_destroy $buffer
    foreach net $nets {
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
  }
  set buffer [odb::dbInst_create $block $buffer_master gate_buffer_$index]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $leaf_net
  lappend new_buffers [list $buffer $gate [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  incr index
}
puts "gate_single_buffer: $removed buffers taken out, [llength $new_buffers] put in"

proc place_buffers {where} {
  foreach entry $::new_buffers {
    lassign $entry buffer gate center_x center_y
    if {$where eq "gate"} {
      lassign [$gate getLocation] x y
      set x [expr {$x + [[$gate getMaster] getWidth]}]
    } else {
      set x $center_x
      set y $center_y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc worst_input_slew {} {
  set worst 0
  foreach entry $::new_buffers {
    set pin [get_pins "[[lindex $entry 0] getName]/A"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return [format "%.1f" $worst]
}

foreach where {gate center} {
  place_buffers $where
  foreach master {BUFx12f BUFx16f BUFx24} {
    foreach entry $new_buffers { replace_cell [get_cells [[lindex $entry 0] getName]] ${master}_ASAP7_75t_L }
    estimate_parasitics -placement
    puts "gate_single_buffer: $master at the $where, buffer inputs worst [worst_input_slew] ps: [worst_sink_slew $gates]"
  }
}
