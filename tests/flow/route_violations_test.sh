#!/bin/sh
# Reading of detailed route reports by flow/drt_violations.tcl, and of the routing ECO's net list by
# flow/drt_eco_list.tcl, on written cases
# Usage: route_violations_test.sh WORK_DIR
# An empty report and one whose only violation lies between one net and obstructions give no
# standing violation; a short between two nets, a net against a supply net and a net against an
# obstruction and another net stand; a missing report, an unread line and a violation without
# sources fail the reading.
set -u
work=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
failed=0

read_case() {
  tclsh <<TCL
source $root/flow/drt_violations.tcl
if {[catch {::conduit_route_violations $work/$1.rpt} found]} {
  puts "error: \$found"
} else {
  puts "standing [dict get \$found standing] with_obstructions [dict get \$found with_obstructions]"
}
TCL
}

expect() {
  got=$(read_case "$1")
  case "$got" in
    $2) echo "test: pass $1: $got" ;;
    *) echo "test: FAIL $1: expected '$2', got '$got'"; failed=1 ;;
  esac
}

: > "$work/empty.rpt"
cat > "$work/obstruction.rpt" <<'RPT'
violation type: Short
	srcs: obstruction:  obstruction:  net:clknet_0_a
	bbox = (158.7850, 113.5440) - (158.8850, 113.5620) on Layer M2
RPT
cat > "$work/two_nets.rpt" <<'RPT'
violation type: Short
	srcs: obstruction:  net:clknet_0_a
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
violation type: Metal Spacing
	srcs: net:clknet_0_a net:clknet_0_b
	bbox = (2.0000, 2.0000) - (2.0030, 2.0340) on Layer M5
RPT
cat > "$work/supply.rpt" <<'RPT'
violation type: Metal Spacing
	srcs: net:net46588 net:VSS
	bbox = (180.6810, 39.9430) - (180.6840, 39.9770) on Layer M3
RPT
cat > "$work/mixed.rpt" <<'RPT'
violation type: Short
	srcs: obstruction:  net:clknet_0_a net:clknet_0_b
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
RPT
cat > "$work/unread.rpt" <<'RPT'
violation type: Short
	srcs: obstruction:  net:clknet_0_a
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
	comment: a line of a format that the reading does not know
RPT
cat > "$work/no_sources.rpt" <<'RPT'
violation type: Short
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
RPT
rm -f "$work/missing.rpt"

expect empty "standing 0 with_obstructions 0"
expect obstruction "standing 0 with_obstructions 1"
expect two_nets "standing 1 with_obstructions 1"
expect supply "standing 1 with_obstructions 0"
expect mixed "standing 1 with_obstructions 0"
expect unread "error: *is not read*"
expect no_sources "error: *has no sources*"
expect missing "error: *no report*"

# The nets of the standing violations, which the trunk repair pass routes again: a short between
# two nets names both, a net against a supply names both, bracketed names keep their escapes (each
# ? of the pattern stands for a backslash), and a standing line without a net fails.
read_nets() {
  tclsh <<TCL
source $root/flow/drt_violations.tcl
if {[catch {::conduit_violation_nets [dict get [::conduit_route_violations $work/$1.rpt] lines]} found]} {
  puts "error: \$found"
} else {
  puts "nets: \$found"
}
TCL
}
expect_nets() {
  got=$(read_nets "$1")
  case "$got" in
    $2) echo "test: pass nets of $1: $got" ;;
    *) echo "test: FAIL nets of $1: expected '$2', got '$got'"; failed=1 ;;
  esac
}
cat > "$work/bracketed.rpt" <<'RPT'
violation type: Metal Spacing
	srcs: net:VDD net:u_f.g_valid\[3\].g_block\[3\].gated_clk
	bbox = (151.6000, 112.5000) - (151.6300, 112.5400) on Layer M6
violation type: Short
	srcs: obstruction:  net:clknet_0_a
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
RPT
cat > "$work/no_net.rpt" <<'RPT'
violation type: Short
	srcs: obstruction:  obstruction:
	bbox = (1.0000, 1.0000) - (1.1000, 1.0200) on Layer M2
RPT
expect_nets empty "nets: "
expect_nets obstruction "nets: "
expect_nets two_nets "nets: clknet_0_a clknet_0_b"
expect_nets supply "nets: VSS net46588"
expect_nets bracketed 'nets: VDD {u_f.g_valid?\[3?\].g_block?\[3?\].gated_clk}'
expect_nets no_net "error: *names no net*"

# The net list of the routing ECO (flow/drt_eco_list.tcl): the committed list and a list of
# comments alone are read; a line without its reason, a net named twice and a missing list fail.
read_list() {
  tclsh <<TCL
source $root/flow/drt_eco_list.tcl
if {[catch {::conduit_eco_nets $1} found]} {
  puts "error: \$found"
} else {
  puts "nets [llength \$found]: [lmap entry \$found {lindex \$entry 0}]"
}
TCL
}

expect_list() {
  got=$(read_list "$2")
  case "$got" in
    $3) echo "test: pass $1: $got" ;;
    *) echo "test: FAIL $1: expected '$3', got '$got'"; failed=1 ;;
  esac
}

printf '%s\n' '# comments only' '' '   # indented comment' > "$work/eco_comments.txt"
printf '%s\n' '# one net lacks its reason' 'net1  # a reason' 'net2' > "$work/eco_no_reason.txt"
printf '%s\n' 'net1  # a reason' 'net1  # the same net again' > "$work/eco_twice.txt"
rm -f "$work/eco_missing.txt"

expect_list eco_committed "$root/flow/drt_eco_nets.txt" "nets 1: net50619"
expect_list eco_fourteenth "$root/runs/eco/drt_eco_nets_fourteenth.txt" "nets 2: net49658 net54554"
expect_list eco_comments "$work/eco_comments.txt" "nets 0: "
expect_list eco_no_reason "$work/eco_no_reason.txt" "error: *line 3 *is not a net and its reason*"
expect_list eco_twice "$work/eco_twice.txt" "error: *names net1 again*"
expect_list eco_missing "$work/eco_missing.txt" "error: *no net list*"

if [ $failed -ne 0 ]; then
  echo "test: FAILED"
  exit 1
fi
echo "test: PASSED"
