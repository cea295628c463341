# Conduit-ICG trial: one hold buffer on the routed database, routed with every other net held
#
# Not part of the build. Run with ORFS's 'run' target (RUN_SCRIPT set to this file) on a copy of
# the eighth layout's work folder whose results hold its 5_2_route.odb as 5_2_hold_in.odb. It
# inserts a BUFx2 ahead of the SI pin of the worst fast-corner hold endpoint, places it with every
# other cell held, deletes the SI net's wire, gives the two nets guides by incremental global
# routing, makes every other routed signal net special (its guides saved and removed, since the
# detailed router stops with DRT-0218 on guides of special nets), and routes.
# It did not serve. The router reported 0 violations on the two nets after seven seconds (whether
# it saw the held wires as obstacles was not read, since no database was written) and then
# crashed while writing pin access points back to the database (signal 11 in
# drt::io::Writer::updateDbAccessPoints, odb::dbITerm::setAccessPoint). With -no_pin_access it
# stopped on an assertion in drt::io::GuideProcessor::coverPins, since the new buffer has no
# access points. The fix stage therefore makes no hold fix (runs/signoff_lanes2.rst, section
# Eighth layout).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_hold_in.odb 5_1_grt.sdc
set block [ord::get_db_block]
set inst_name {u_record_aligner.lane_value[63]$_DFFE_PN_}
set inst [sta::sta_to_db_inst [get_cells $inst_name]]
set iterm [$inst findITerm SI]
set old_net [$iterm getNet]
puts "exp: SI net [$old_net getName]"
global_route -start_incremental
lassign [$inst getLocation] x y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "$inst_name/SI"] -buffer_name eco_hold_0 -net_name eco_hold_net_0 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set new_net [$iterm getNet]
set new_inst NULL
foreach it [$new_net getITerms] { if {[$it isOutputSignal]} { set new_inst [$it getInst] } }
puts "exp: inserted [$new_inst getName] net [$new_net getName]"
set held_insts {}
foreach i [$block getInsts] {
  if {$i eq $new_inst} continue
  if {[$i getPlacementStatus] eq "PLACED"} { $i setPlacementStatus LOCKED; lappend held_insts $i }
}
detailed_placement
foreach i $held_insts { $i setPlacementStatus PLACED }
check_placement -verbose
lassign [$new_inst getLocation] nx ny
puts "exp: buffer at $nx $ny, flop at $x $y"
if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$net eq $old_net || $net eq $new_net} continue
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} continue
  $net setSpecial
  lappend held $net
  set saved {}
  foreach g [$net getGuides] {
    set b [$g getBox]
    lappend saved [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$g isCongested]]
    odb::dbGuide_destroy $g
  }
  dict set ::saved_guides [$net getId] $saved
}
puts "exp: [llength $held] nets made special"
set t0 [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/exp_hold_drc.rpt -verbose 1 -droute_end_iter 10
puts "exp: detailed_route took [expr {[clock seconds] - $t0}] s"
foreach net $held {
  $net clearSpecial
  foreach entry [dict get $::saved_guides [$net getId]] {
    lassign $entry layer via x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
set lost 0
foreach net $held { if {[$net getWire] eq "NULL"} { incr lost } }
puts "exp: held nets without wire after routing: $lost"
foreach n [list $old_net $new_net] { puts "exp: [$n getName] wire [expr {[$n getWire] ne "NULL"}]" }
orfs_write_db $::env(RESULTS_DIR)/5_2_hold_out.odb
