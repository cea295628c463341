# Conduit-ICG routing ECO: route again the nets of the violations that the detailed router left
#
# The detailed router can end with no violation in its own report while the routing check of the
# sign-off run still finds one: on the twelfth layout, a corner spacing on M3 between two signal
# nets (runs/signoff_lanes2.rst, section Twelfth layout, a trial). This stage reads the routed
# database (5_2_route_pass.odb, the route stage's result), deletes the wires of the nets named in
# flow/drt_eco_nets.txt, and lets the detailed router route them again among the routed ones,
# within their global route guides, with the arguments of the flow's own detailed route script.
# The router's passes cover the whole block, so they also look again at every other region that
# its checks find in violation; the clock trunk wires are FIXED (flow/drt_trunks.tcl) and stay as
# they are. It writes 5_2_route.odb, which the transition fix stage reads.
#
# Each line of flow/drt_eco_nets.txt names one net, then a '#' and the reason (read by
# flow/drt_eco_list.tcl). The stage stops with an error on a line that it cannot read, on a net
# named twice, on a net that the design does not have, on a net that is not a routed signal net,
# on a FIXED wire, on a net left unrouted and on any violation that the router reports at the end
# (flow/drt_violations.tcl). With no net named, it writes the database unchanged and routes
# nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pass.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/drt_violations.tcl
source $::env(PROJECT_ROOT)/flow/drt_eco_list.tcl
set block [ord::get_db_block]

set list_file $::env(PROJECT_ROOT)/flow/drt_eco_nets.txt
set nets {}
set number 0
foreach entry [::conduit_eco_nets $list_file] {
  lassign $entry name reason
  incr number
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drt eco: entry $number of $list_file: no net $name in the design"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "drt eco: entry $number of $list_file: $name is a [$net getSigType] net, not a signal net"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "drt eco: entry $number of $list_file: $name has no wire"
  }
  if {[$net getWireType] eq "FIXED"} {
    error "drt eco: entry $number of $list_file: $name has a FIXED wire"
  }
  if {![llength [$net getGuides]]} {
    error "drt eco: entry $number of $list_file: $name has no global route guides"
  }
  dict set nets $name [list $net $reason]
}

if {![dict size $nets]} {
  puts "drt eco: no net named in $list_file, the database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

dict for {name entry} $nets {
  lassign $entry net reason
  puts "drt eco: wire of $name deleted ($reason)"
  odb::dbWire_destroy [$net getWire]
}

# The flow's own detailed route arguments (scripts/detail_route.tcl of OpenROAD-flow-scripts)
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_file $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze_route_eco.log -verbose 1 \
  {*}$additional_args

check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
if {![design_is_routed]} {
  error "drt eco: the design has unrouted nets"
}
set unrouted {}
dict for {name entry} $nets {
  if {[[lindex $entry 0] getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} {
  error "drt eco: nets left without a wire: $unrouted"
}
set found [::conduit_route_violations $drc_file]
foreach line [dict get $found lines] {
  puts "drt eco: $line"
}
set violations [expr {[dict get $found standing] + [dict get $found with_obstructions]}]
puts "drt eco: [dict size $nets] nets routed again, $violations violations left in the router's report"
if {$violations} {
  error "drt eco: $violations violations left ($drc_file)"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
