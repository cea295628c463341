#!/bin/sh
# Clock wire report on broken copies
# Usage: clock_wires_test.sh DATABASE WORK_DIR
# A database before detailed routing (5_1_grt.odb) stands in with wires drawn along its clock nets'
# global-route guides. The cases are built on a copy whose trunk segments off M6 and M7 are lifted,
# so that the test does not depend on whether the layout itself meets the rule.
set -u
database=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
failed=0

report() {
  env CLOCK_ODB="$1" CLOCK_WIRE_REPORT="$work/$2.txt" openroad -no_init -threads 2 -exit "$root/scripts/clock_wires.tcl" \
    > "$work/$2.log" 2>&1
}

# Count the clock nets with wires and with guides
cat > "$work/wired.py" <<PY
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$database")
nets = [net for net in database.getChip().getBlock().getNets() if net.getSigType() == "CLOCK"]
wired = sum(1 for net in nets if net.getWire() is not None)
guided = sum(1 for net in nets if len(net.getGuides()))
print(f"clock nets {len(nets)} wired {wired} guided {guided}")
PY
openroad -no_init -threads 1 -python -exit "$work/wired.py" > "$work/wired.log" 2>&1
counts=$(grep "^clock nets" "$work/wired.log")
case "$counts" in
  "clock nets 0 "*|"")
    echo "test: FAIL no clock net found in $database (see $work/wired.log)"
    exit 1 ;;
  *" wired 0 guided 0")
    echo "test: FAIL $database has neither clock wires nor global-route guides"
    exit 1 ;;
  *" wired 0 "*)
    echo "test: $database has no clock wires, so wires are drawn along the global-route guides"
    layout_cases=guide_wires ;;
  *)
    layout_cases="" ;;
esac

# Report the layout as it is, for information
if [ -n "$layout_cases" ]; then
  openroad -no_init -threads 1 -python -exit "$root/tests/flow/break_layout.py" "$layout_cases" "$database" \
    "$work/layout.odb" > "$work/layout.break.log" 2>&1 \
    || { echo "test: FAIL could not draw the guide wires (see $work/layout.break.log)"; exit 1; }
  layout=$work/layout.odb
else
  layout=$database
fi
report "$layout" layout
echo "test: the layout itself: $(tail -1 "$work/layout.log" | cut -c14-)"

# Lift the trunk segments off M6 and M7 in a copy, as the base of the cases
openroad -no_init -threads 1 -python -exit "$root/tests/flow/break_layout.py" lift_trunks "$layout" \
  "$work/base.odb" > "$work/base.break.log" 2>&1 \
  || { echo "test: FAIL could not write the base copy (see $work/base.break.log)"; exit 1; }
grep "^break: lifted" "$work/base.break.log" | sed 's/^break/test/'

# Expect the lifted copy to pass
echo "test: clock wire report on $work/base.odb"
report "$work/base.odb" good
status=$?
if [ $status -eq 0 ] && grep -q "^passed" "$work/good.txt"; then
  echo "test: lifted copy passes ($(grep -m1 "trunk segments" "$work/good.log" | cut -c14-120))"
else
  echo "test: FAIL lifted copy exits $status (see $work/good.log)"
  grep "FAIL\|ERROR" "$work/good.log" | head -5
  failed=1
fi

# Expect a rebuilt trunk wire to pass, and each broken copy to fail on its own item
for entry in "lift_trunks,rebuilt_trunk:0:passed" "lift_trunks,trunk_off_layer:1:FAIL trunk segment of" \
             "lift_trunks,unrouted:1:have no routed wire"; do
  cases=${entry%%:*}
  case_name=${cases#*,}
  rest=${entry#*:}
  expected_status=${rest%%:*}
  expected=${rest#*:}
  echo "test: writing case $case_name"
  if ! openroad -no_init -threads 1 -python -exit "$root/tests/flow/break_layout.py" "$cases" "$layout" \
      "$work/$case_name.odb" > "$work/$case_name.break.log" 2>&1; then
    echo "test: FAIL could not make case $case_name (see $work/$case_name.break.log)"
    failed=1
    continue
  fi
  grep "^break:" "$work/$case_name.break.log" | sed -n 2p
  report "$work/$case_name.odb" "$case_name"
  status=$?
  if [ $status -eq "$expected_status" ] && grep -q "$expected" "$work/$case_name.log"; then
    echo "test: $case_name exits $status as expected ($(grep -m1 "$expected" "$work/$case_name.log" | cut -c14-140))"
  else
    echo "test: FAIL $case_name exits $status without '$expected' (see $work/$case_name.log)"
    failed=1
  fi
  rm -f "$work/$case_name.odb"
done

# Expect a missing database to stop the report
report "$work/missing.odb" missing
status=$?
if [ $status -eq 1 ] && grep -q "ERROR no database" "$work/missing.log"; then
  echo "test: missing database stops the report"
else
  echo "test: FAIL missing database exits $status"
  failed=1
fi

rm -f "$work/base.odb" "$work/layout.odb"
if [ $failed -ne 0 ]; then
  echo "test: clock wire test FAILED"
  exit 1
fi
echo "test: clock wire test passed"
