# Conduit-ICG trial: where the trunk wire off M6 and M7 lies against the pin windows of the trunk pass
#
# Not part of the build. The route stage's first pass (flow/drt_trunks.tcl) leaves M2 to M5 open
# only within 0.50 um of each pin of a trunk net. This script reads the FAIL lines of a clock-wire
# report (scripts/clock_wires.tcl) and a database with the same trunk wires, and sorts each failing
# segment by its two ends: both within 0.51 um (the window, with 10 nm for rounding) of pins of its
# own net, so that it runs where two windows of its own net join; or one end farther from every pin
# of its own net, so that it reaches into the window of another trunk net's pin. It prints the count
# and length of each class and the length on each net.
#
# Run on the twelfth layout's 5_2_trunks.odb with the FAIL lines of its clock-wire report, and on the
# thirteenth layout's 6_final.odb with the FAIL lines of its own (the same trunk wires), it printed
# both times:
#   own-window joins: 72 segments 71.9 um; through other windows: 58 segments 40.9 um
#
# Usage: CLASS_ODB=5_2_trunks.odb CLASS_FAILS=fails.txt openroad -no_init -exit trunk_window_classes.tcl
# where fails.txt holds the lines of the report that begin with "FAIL trunk segment".

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window 0.51
set stream [open $::env(CLASS_FAILS)]
array set length {own 0 other 0}
array set count {own 0 other 0}
array set on_net {}
set read 0
while {[gets $stream line] >= 0} {
  if {![regexp {segment of (\S+) on (M\d), ([0-9.]+) um from \(\s*([0-9.]+),\s*([0-9.]+)\) to \(\s*([0-9.]+),\s*([0-9.]+)\)} \
      $line - name layer segment x0 y0 x1 y1]} {
    error "trunk window classes: line not read: $line"
  }
  incr read
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { error "trunk window classes: no net $name" }
  set inside 1
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set near 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set far [expr {max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu), \
        [$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu))}]
      if {$far <= $window} { set near 1; break }
    }
    if {!$near} { set inside 0 }
  }
  set class [expr {$inside ? "own" : "other"}]
  set length($class) [expr {$length($class) + $segment}]
  incr count($class)
  set key [$net getName]
  if {![info exists on_net($key)]} { set on_net($key) 0 }
  set on_net($key) [expr {$on_net($key) + $segment}]
}
close $stream
if {!$read} { error "trunk window classes: no FAIL line in $::env(CLASS_FAILS)" }
puts "own-window joins: $count(own) segments [format %.1f $length(own)] um; through other windows:\
  $count(other) segments [format %.1f $length(other)] um"
foreach name [lsort [array names on_net]] {
  puts [format "%-70s %.2f" $name $on_net($name)]
}
