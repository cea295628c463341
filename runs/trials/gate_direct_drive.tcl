# Conduit-ICG trial: clock gates that drive their registers directly
#
# Not part of the build. The tree builder puts a small tree of buffers under each of the 64 clock
# gates of the state filter's valid bits, and the nets of those trees drive only buffers, so
# scripts/clock_wires.tcl counts them as trunk nets. This probe reads a database after the clock
# tree (IN_ODB), times it at the slow corner in mode func with placement parasitics and clock
# wires estimated on M3, takes out every buffer under each gate, connects the gate to its
# registers, and reports the worst clock transition at those registers for each ICG size in the
# library, against the 50 ps limit on clock paths.
#
# Run from the project's root on the eleventh layout's 4_cts.odb:
#   IN_ODB=build/flow/lanes2/results/asap7/conduit_icg/base/4_cts.odb \
#     openroad -no_init -exit runs/trials/gate_direct_drive.tcl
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
if {[llength $gates] == 0} { error "gate_direct_drive: no clock gates in $::env(IN_ODB)" }
estimate_parasitics -placement
puts "gate_direct_drive: [llength $gates] gates, as built: [worst_sink_slew $gates]"

# Connect each gate to its registers and take out its buffers
set removed 0
foreach gate $gates {
  lassign [gate_tree $gate] buffers sinks
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gate_net
  }
  foreach buffer $buffers {
    set nets [output_nets $buffer]
    odb::dbInst_destroy $buffer
    foreach net $nets {
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    incr removed
  }
}
puts "gate_direct_drive: $removed buffers taken out"

foreach master {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {
  foreach gate $gates { replace_cell [get_cells [$gate getName]] ${master}_ASAP7_75t_L }
  estimate_parasitics -placement
  puts "gate_direct_drive: driven by $master: [worst_sink_slew $gates]"
}
