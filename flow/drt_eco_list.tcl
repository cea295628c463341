# Conduit-ICG: read the net list of the routing ECO (flow/drt_eco_nets.txt)
#
# Each line names one net, then a '#' and the reason; blank lines and lines that begin with '#' are
# comments. A line that is neither, a net named twice and a missing file fail the reading, so that a
# mistyped line never drops a net from the ECO.
#
# Returns a list of {net reason} pairs, in the order of the file.
proc ::conduit_eco_nets {file} {
  if {![file isfile $file]} {
    error "drt eco: no net list $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set entries {}
  set seen {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\S+)\s+#\s*(\S.*)$} $line - name reason] || [string index $name 0] eq "#"} {
      error "drt eco: line $number of $file is not a net and its reason: $line"
    }
    if {[dict exists $seen $name]} {
      error "drt eco: line $number of $file names $name again"
    }
    dict set seen $name 1
    lappend entries [list $name $reason]
  }
  return $entries
}
