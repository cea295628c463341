#!/bin/sh
# Timing report on broken parasitics
# Usage: timing_report_test.sh DATABASE SPEF WORK_DIR, with the flow settings in the environment
# With SPEF empty, parasitics are estimated from the placement of DATABASE.
set -u
database=$1
spef=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
failed=0

report() {
  env TIMING_ODB="$database" TIMING_SPEF="$1" TIMING_CORNER=slow TIMING_MODE=func TIMING_LIBS="$SLOW_LIB_FILES" \
    TIMING_REPORT="$work/$2.txt" openroad -no_init -threads 3 -exit "$root/scripts/timing_report.tcl" \
    > "$work/$2.log" 2>&1
}

# Estimate parasitics where no SPEF is given
if [ -z "$spef" ]; then
  echo "test: estimating parasitics of $database from its placement"
  spef=$work/estimated.spef
  cat > "$work/estimate.tcl" <<TCL
read_db $database
define_corners slow
foreach library {$SLOW_LIB_FILES} { read_liberty -corner slow \$library }
source $PLATFORM_DIR/setRC.tcl
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $root/constraints/conduit_icg_func.sdc
estimate_parasitics -placement -spef_file $spef
TCL
  openroad -no_init -threads 3 -exit "$work/estimate.tcl" > "$work/estimate.log" 2>&1 \
    || { echo "test: FAIL could not estimate parasitics (see $work/estimate.log)"; exit 1; }
fi

# Expect the full parasitics to pass
echo "test: timing report with $spef"
report "$spef" good
status=$?
if [ $status -eq 0 ] && grep -q "^passed" "$work/good.txt"; then
  echo "test: full parasitics pass ($(grep -m1 'timing: summary' "$work/good.log" | cut -c17-200))"
else
  echo "test: FAIL full parasitics exit $status (see $work/good.log)"
  grep "FAIL\|ERROR" "$work/good.log" | head -5
  failed=1
fi

# Drop 20 nets from a copy of the parasitics, and slow every wire in another
echo "test: writing the broken parasitics"
awk '/^\*D_NET/ && dropped < 20 { skip = 1; dropped++ } !skip { print } /^\*END/ { skip = 0 }' "$spef" \
  > "$work/partial.spef"
awk '/^\*RES/ { section = "res" } /^\*(CONN|CAP)/ { section = "" } /^\*D_NET/ { section = "" }
  section == "res" && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = $4 * 50 } { print }' "$spef" > "$work/slow_wires.spef"
for entry in "partial:lack parasitics" "slow_wires:FAIL setup slack" "missing:no file"; do
  case_name=${entry%%:*}
  expected=${entry#*:}
  report "$work/$case_name.spef" "$case_name"
  status=$?
  if [ $status -eq 1 ] && grep -q "$expected" "$work/$case_name.log"; then
    echo "test: $case_name parasitics fail as expected ($(grep -m1 "$expected" "$work/$case_name.log" | cut -c9-140))"
  else
    echo "test: FAIL $case_name parasitics exit $status without '$expected' (see $work/$case_name.log)"
    failed=1
  fi
done
rm -f "$work/partial.spef" "$work/slow_wires.spef"

if [ $failed -ne 0 ]; then
  echo "test: timing report test FAILED"
  exit 1
fi
echo "test: timing report test passed"
