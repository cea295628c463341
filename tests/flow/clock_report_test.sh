#!/bin/sh
# Clock report on broken cases
# Usage: clock_report_test.sh TREE_ODB WORK_DIR, with the flow settings in the environment
set -u
tree=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
failed=0

# Take one macro's clock pins off the tree in a copy
echo "test: writing a copy with u_output_fifo.g_of_ram[2] unclocked"
cat > "$work/unclock.tcl" <<TCL
read_db $tree
set inst [[ord::get_db_block] findInst {u_output_fifo.g_of_ram\\[2\\].u_ram.u_macro}]
foreach term {rclk wclk} { [\$inst findITerm \$term] disconnect }
write_db $work/unclocked.odb
TCL
openroad -no_init -exit "$work/unclock.tcl" > "$work/unclock.log" 2>&1 || { echo "test: FAIL could not write the copy"; exit 1; }

run_case() {
  name=$1
  expected=$2
  shift 2
  env "$@" CLOCK_CORNER=fast CLOCK_LIBS="$FAST_LIB_FILES" CLOCK_RC="$work/rc.tcl" CLOCK_REPORT="$work/$name.txt" \
    openroad -no_init -threads 8 -exit "$root/scripts/clock_report.tcl" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$expected" "$work/$name.log"; then
    echo "test: $name fails as expected ($(grep -m1 "$expected" "$work/$name.log" | cut -c1-100))"
  else
    echo "test: FAIL $name exits $status without '$expected' (see $work/$name.log)"
    failed=1
  fi
}

echo "source $PLATFORM_DIR/setRC.tcl" > "$work/rc.tcl"
echo "test: running the clock report on broken cases"
run_case unclocked "FAIL: u_output_fifo.g_of_ram\[2\].u_ram.u_macro/rclk has no clk_core arrival" CLOCK_ODB="$work/unclocked.odb"
run_case lead "leads its earliest driver by" CLOCK_ODB="$tree" CLOCK_LEAD_MIN=1000
# The platform's clock wire estimate (51 ohm/um) on the tree database puts the clock port's net and
# the leaf buffer inputs of long trunk nets well over the 50 ps clock-path limit
run_case clock_slew "clock path pins over the clock-path transition limit of 50.0 ps" CLOCK_ODB="$tree"

if [ $failed -ne 0 ]; then
  echo "test: clock report test FAILED"
  exit 1
fi
echo "test: clock report test passed"
