#!/usr/bin/env bash
# Gate-level check test
set -u

synth_netlist=$1
final_netlist=$2
work=$3
scripts=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}
cells=$GATE_WORK/cells.json
library=$GATE_WORK/cells.v
read -r -a hand_models <<< "$GATE_HAND_MODELS"
failures=0

for input in "$synth_netlist" "$final_netlist" "$cells" "$library" "$GATE_RTL"; do
  if [ ! -f "$input" ]; then
    echo "gate_test: FAIL $input does not exist"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Report whether a step ended as it should
expect() {
  local wanted=$1 code=$2 name=$3 log=$4
  if [ "$wanted" = pass ] && [ "$code" -eq 0 ] && grep -q ": PASS" "$log"; then
    echo "gate_test: $name passes, as it should"
  elif [ "$wanted" = fail ] && [ "$code" -ne 0 ] && grep -q ": FAIL" "$log"; then
    echo "gate_test: $name fails, as it should:"
    grep -E ": FAIL|: ERROR" "$log" | head -6 | sed 's/^/    /'
  else
    echo "gate_test: FAIL $name should $wanted but exited with $code, see $log"
    failures=$((failures + 1))
  fi
}

models() {
  "$python" "$scripts/cell_models.py" --cells "$cells" --library "$library" --models "${hand_models[@]}" \
    --output "$2" "$1" > "$2.log" 2>&1 || { cat "$2.log"; echo "gate_test: FAIL no models for $1"; exit 1; }
}

# Break copies of both netlists
echo "gate_test: writing broken netlists into $work"
"$python" "$scripts/break_netlist.py" --cells "$cells" --float-reset rst_core_n \
  --output "$work/reset_floating.v" "$final_netlist" || exit 1
"$python" "$scripts/break_netlist.py" --cells "$cells" --cut-output reg_ack \
  --output "$work/output_cut.v" "$synth_netlist" || exit 1
models "$synth_netlist" "$work/synth_models.v"
models "$final_netlist" "$work/final_models.v"

# Run the reset check on the good synthesized netlist and on both broken copies, side by side
echo "gate_test: running three reset simulations"
reset() {
  "$python" "$scripts/reset_check.py" --rtl "$GATE_RTL" --timeout "$GATE_TIMEOUT" --work "$work/$1" "$2" \
    --models "$3" "${hand_models[@]}" > "$work/$1.log" 2>&1
}
reset reset_good "$synth_netlist" "$work/synth_models.v" & good=$!
reset reset_floating "$work/reset_floating.v" "$work/final_models.v" & floating=$!
reset output_cut "$work/output_cut.v" "$work/synth_models.v" & cut=$!
wait $good; expect pass $? "reset check on the synthesized netlist" "$work/reset_good.log"
wait $floating; expect fail $? "reset check with the core reset synchronizer input floating" "$work/reset_floating.log"
wait $cut; expect fail $? "reset check with the reg_ack driver cut" "$work/output_cut.log"

# Trace the chains of the good netlist, then skip one flop of chain 2 in a copy
echo "gate_test: tracing the scan chains"
"$python" "$scripts/scan_chains.py" --cells "$cells" --output "$work/chains.json" "$final_netlist" \
  > "$work/trace_good.log" 2>&1
expect pass $? "chain trace of the good netlist" "$work/trace_good.log"
"$python" "$scripts/break_netlist.py" --cells "$cells" --skip-flop "$work/chains.json" 2 100 \
  --output "$work/chain_broken.v" "$final_netlist" || exit 1
"$python" "$scripts/scan_chains.py" --cells "$cells" --output "$work/chains_broken.json" "$work/chain_broken.v" \
  > "$work/trace_broken.log" 2>&1
expect fail $? "chain trace with a flop skipped" "$work/trace_broken.log"

# Shift the good and the broken netlist side by side, both with the chains of the good one
echo "gate_test: running two shift simulations"
shift_run() {
  "$python" "$scripts/scan_shift.py" --chains "$work/chains.json" --testbench "$scripts/scan_shift_tb.sv" \
    --extra 16 --timeout "$GATE_TIMEOUT" --work "$work/$1" "$2" --models "$work/final_models.v" "${hand_models[@]}" \
    > "$work/$1.log" 2>&1
}
shift_run shift_good "$final_netlist" & good=$!
shift_run shift_broken "$work/chain_broken.v" & broken=$!
wait $good; expect pass $? "shift simulation of the good netlist" "$work/shift_good.log"
wait $broken; expect fail $? "shift simulation with a flop skipped" "$work/shift_broken.log"

if [ $failures -ne 0 ]; then
  echo "gate_test: FAIL $failures steps ended wrongly"
  exit 1
fi
echo "gate_test: PASS"
