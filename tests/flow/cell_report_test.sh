#!/bin/sh
# Cell report on broken copies
# Usage: cell_report_test.sh DATABASE SYNTH_ODB WORK_DIR, with FLOORPLAN_UTILIZATION in the environment
set -u
database=$1
synth=$2
work=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
failed=0

report() {
  env CELL_ODB="$1" CELL_SYNTH_ODB="$synth" CELL_REPORT="$work/$2.txt" \
    openroad -no_init -threads 2 -python -exit "$root/scripts/cell_report.py" > "$work/$2.log" 2>&1
}

# Expect the unbroken design to pass
echo "test: cell report on $database"
report "$database" good
status=$?
if [ $status -eq 0 ] && grep -q "^passed" "$work/good.txt"; then
  echo "test: good design passes ($(grep -m1 'SLVT share' "$work/good.txt"))"
else
  echo "test: FAIL good design exits $status (see $work/good.log)"
  failed=1
fi

# Expect each broken copy to fail on its own item
for entry in "slvt:FAIL SLVT share" "wide_core:FAIL utilization at the floorplan"; do
  case_name=${entry%%:*}
  expected=${entry#*:}
  echo "test: writing case $case_name"
  if ! openroad -no_init -threads 2 -python -exit "$root/tests/flow/break_layout.py" "$case_name" "$database" \
      "$work/$case_name.odb" > "$work/$case_name.break.log" 2>&1; then
    echo "test: FAIL could not make case $case_name (see $work/$case_name.break.log)"
    failed=1
    continue
  fi
  report "$work/$case_name.odb" "$case_name"
  status=$?
  if [ $status -eq 1 ] && grep -q "$expected" "$work/$case_name.log"; then
    echo "test: $case_name fails as expected ($(grep -m1 "$expected" "$work/$case_name.log" | cut -c14-120))"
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

if [ $failed -ne 0 ]; then
  echo "test: cell report test FAILED"
  exit 1
fi
echo "test: cell report test passed"
