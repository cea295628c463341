#!/bin/sh
# Pin windows and obstruction cover of the trunk repair pass (flow/trunk_geometry.tcl), on written cases
# Usage: trunk_geometry_test.sh
# Windows: pins of two nets whose windows meet are cut apart with a wall between them, side by side
# and one above the other; two pins of one net closer than the join distance keep their windows
# whole, and farther apart they are cut; a cut never reaches inside a pin. Cover: the rectangles lie
# inside the areas and outside every window, and cover every point of the areas outside the windows,
# sampled on a grid. The same checks are run once on a wrong cover (the areas with no window taken
# out) and on windows that were not cut, and must fail there.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tclsh <<TCL
source $root/flow/trunk_geometry.tcl
set failed 0
proc result {name ok text} {
  if {\$ok} {
    puts "test: pass \$name: \$text"
  } else {
    puts "test: FAIL \$name: \$text"
    set ::failed 1
  }
}

# Windows that overlap, other than two of one net that may join
proc overlaps {pins windows join} {
  set found {}
  set count [llength \$pins]
  for {set i 0} {\$i < \$count} {incr i} {
    for {set j [expr {\$i + 1}]} {\$j < \$count} {incr j} {
      lassign [lindex \$pins \$i] net px0 py0 px1 py1
      lassign [lindex \$pins \$j] other qx0 qy0 qx1 qy1
      if {\$net eq \$other && max(\$qx0 - \$px1, \$px0 - \$qx1, \$qy0 - \$py1, \$py0 - \$qy1) < \$join} continue
      lassign [lindex \$windows \$i] ax0 ay0 ax1 ay1
      lassign [lindex \$windows \$j] bx0 by0 bx1 by1
      if {\$ax0 < \$bx1 && \$bx0 < \$ax1 && \$ay0 < \$by1 && \$by0 < \$ay1} { lappend found "\$i \$j" }
    }
  }
  return \$found
}

# Points of the areas outside the windows that no rectangle covers, and points inside a window or
# outside the areas that one does
proc cover_errors {areas windows rects step} {
  set errors 0
  set x0 1000000; set y0 1000000; set x1 -1000000; set y1 -1000000
  foreach a \$areas {
    set x0 [expr {min(\$x0, [lindex \$a 0])}]; set y0 [expr {min(\$y0, [lindex \$a 1])}]
    set x1 [expr {max(\$x1, [lindex \$a 2])}]; set y1 [expr {max(\$y1, [lindex \$a 3])}]
  }
  for {set x [expr {\$x0 - 2 * \$step + \$step / 2}]} {\$x < \$x1 + 2 * \$step} {incr x \$step} {
    for {set y [expr {\$y0 - 2 * \$step + \$step / 2}]} {\$y < \$y1 + 2 * \$step} {incr y \$step} {
      set in_area 0
      foreach a \$areas {
        lassign \$a ax0 ay0 ax1 ay1
        if {\$x > \$ax0 && \$x < \$ax1 && \$y > \$ay0 && \$y < \$ay1} { set in_area 1 }
      }
      set in_window 0
      foreach w \$windows {
        lassign \$w wx0 wy0 wx1 wy1
        if {\$x > \$wx0 && \$x < \$wx1 && \$y > \$wy0 && \$y < \$wy1} { set in_window 1 }
      }
      set covered 0
      foreach r \$rects {
        lassign \$r rx0 ry0 rx1 ry1
        if {\$x > \$rx0 && \$x < \$rx1 && \$y > \$ry0 && \$y < \$ry1} { set covered 1 }
      }
      if {\$covered != (\$in_area && !\$in_window)} { incr errors }
    }
  }
  return \$errors
}

set reach 500
set join 500
set wall 20
set pins {
  {a 1000 1000 1100 1200}
  {b 1700 1000 1800 1200}
  {c 1000 1500 1100 1700}
  {d 3000 3000 3100 3200}
  {d 3800 3000 3900 3200}
  {e 5000 5000 5100 5200}
  {f 5110 5000 5210 5200}
  {g 7000 7000 7100 7200}
  {g 7300 7000 7400 7200}
}
set windows [::conduit_cut_windows \$pins \$reach \$join \$wall]

lassign [lindex \$windows 0] - - a_right -
lassign [lindex \$windows 1] b_left - - -
result side_by_side [expr {\$a_right < \$b_left && \$b_left - \$a_right >= \$wall}] "a ends at \$a_right, b starts at \$b_left"
lassign [lindex \$windows 0] - - - a_top
lassign [lindex \$windows 2] - c_bottom - -
result one_above_other [expr {\$a_top < \$c_bottom && \$c_bottom - \$a_top >= \$wall}] "a ends at \$a_top, c starts at \$c_bottom"
lassign [lindex \$windows 3] - - d0_right -
lassign [lindex \$windows 4] d1_left - - -
result one_net_far [expr {\$d1_left - \$d0_right >= \$wall}] "d ends at \$d0_right, d starts again at \$d1_left"
lassign [lindex \$windows 5] - - e_right -
lassign [lindex \$windows 6] f_left - - -
result never_inside_a_pin [expr {\$e_right == 5100 && \$f_left == 5110}] "e ends at \$e_right, f starts at \$f_left"
lassign [lindex \$windows 7] - - g0_right -
lassign [lindex \$windows 8] g1_left - - -
result one_net_near [expr {\$g0_right == 7100 + \$reach && \$g1_left == 7300 - \$reach}] "g ends at \$g0_right, g starts again at \$g1_left"
set bad [overlaps \$pins \$windows \$join]
result no_overlap [expr {![llength \$bad]}] "overlapping windows: [llength \$bad]"

set uncut {}
foreach pin \$pins {
  lassign \$pin - x0 y0 x1 y1
  lappend uncut [list [expr {\$x0 - \$reach}] [expr {\$y0 - \$reach}] [expr {\$x1 + \$reach}] [expr {\$y1 + \$reach}]]
}
set bad [overlaps \$pins \$uncut \$join]
result uncut_windows_fail [expr {[llength \$bad] > 0}] "the overlap check finds [llength \$bad] overlaps in uncut windows"

set areas {{0 0 2600 2800} {2500 2500 4900 3700} {4400 4400 5800 5800} {6400 6400 8000 7800}}
set rects [::conduit_cover \$areas \$windows]
set errors [cover_errors \$areas \$windows \$rects 37]
result cover [expr {\$errors == 0}] "[llength \$rects] rectangles, \$errors sample points wrong"
set errors [cover_errors \$areas \$windows \$areas 37]
result wrong_cover_fails [expr {\$errors > 0}] "the areas alone as a cover: \$errors sample points wrong"

if {\$failed} {
  puts "test: FAILED"
  exit 1
}
puts "test: PASSED"
TCL
