# Conduit-ICG pin sides

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 901 "Pin pattern $pattern matches no port."
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

set die [ord::get_die_area]
set die_left [lindex $die 0]
set die_width [expr {[lindex $die 2] - $die_left}]
set west_end [expr {$die_left + 0.30 * $die_width}]
set middle [expr {$die_left + 0.50 * $die_width}]

# Memory read port on the west edge, command port on the east edge, both above the south macro row
# The return buffer and output FIFO macros stand along the south edge, flush with the core, and leave
# about 10 um between the core edge and the first macro. In the second layout the pin placer put
# 256 of the 311 west pins and 250 of the 258 east pins beside that row, whose input registers,
# buffers and hold delay cells then crowded that gap, were pushed up to 31 um away by legalisation
# and drove long nets over the 80 ps transition limit. The pins now start 2 um above the macro row,
# so that their registers sit against them in free rows, and the pin spacing of PLACE_PINS_ARGS
# (flow/config.mk) spreads them along the edge.
set core [ord::get_core_area]
set die_top [lindex $die 3]
set macro_master [[ord::get_db] findMaster $::env(MACRO_NAME)]
if {$macro_master eq "NULL"} {
  utl::error FLW 903 "No macro master $::env(MACRO_NAME)."
}
set macro_height [expr {[$macro_master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set side_low [expr {[lindex $core 1] + $macro_height + 2.0}]
set side_high [expr {$die_top - 2.0}]
set west_pins [port_names $::env(PINS_WEST)]
set east_pins [port_names $::env(PINS_EAST)]
set_io_pin_constraint -pin_names $west_pins -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $east_pins -region right:$side_low-$side_high

# Core clock near the middle of the north edge
set middle_pins [port_names $::env(PINS_NORTH_MIDDLE)]
set_io_pin_constraint -pin_names $middle_pins -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

# Register clock, resets, descriptor and register ports over the north-west column
set north_west_pins [port_names [concat $::env(PINS_NORTH_WEST) desc_* reg_*]]
set_io_pin_constraint -pin_names $north_west_pins -region top:$die_left-$west_end

# Scan ports anywhere on the north edge
set scan_pins [port_names {scan_*}]
set_io_pin_constraint -pin_names $scan_pins -region top:*

# Check that every port has a side
set placed [concat $west_pins $east_pins $middle_pins $north_west_pins $scan_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    utl::error FLW 902 "Port [get_full_name $port] has no pin constraint."
  }
}
