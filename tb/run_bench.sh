#!/usr/bin/env bash
# Conduit-ICG bench runner
set -u
cd "$(dirname "$0")/.."

build=build/bench
threads=4
tb_files="tb/conduit_icg_tb_pkg.sv tb/axi_memory_model.sv tb/command_sink.sv tb/register_driver.sv tb/conduit_icg_tb.sv"
default_runs=(
  "+test=workload"
  "+test=stride20"
  "+test=words"
  "+test=invalidate"
  "+test=resets"
  "+test=short"
  "+test=delta_rates"
  "+test=errors"
  "+test=backpressure"
  "+test=registers"
  "+test=random +seed=1"
  "+test=short_table"
)

# Random start values turn the macro model's unknown read data into random data, as the gate-level runs do
x_flags=""
run_flags=""
if [ "${1:-}" = "--x-random" ]; then
  x_flags="--x-assign unique --x-initial unique"
  run_flags="+verilator+rand+reset+2"
  build=build/bench/x_random
  shift
fi

# Pick the design sources
if [ -f design.json ]; then
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  include_flags=$(python3 -c 'import json; print(" ".join("-I" + d for d in (json.load(open("design.json")).get("inc") or [])))')
else
  rtl_files=$(ls rtl/*.sv rtl/macro_models/*.sv 2>/dev/null)
  include_flags=""
fi

# Add the macro models, which design.json leaves to the sign-off configuration
for model in rtl/macro_models/*.sv; do
  [ -f "$model" ] && case " $rtl_files " in *" $model "*) ;; *) rtl_files="$rtl_files $model" ;; esac
done

# Model the kit's clock-gate cells that the RTL instantiates
mkdir -p "$build/cells"
cell_models=""
for cell in $(grep -oh 'ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' $rtl_files 2>/dev/null | sort -u); do
  cat > "$build/cells/$cell.v" <<VERILOG
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG
  cell_models="$cell_models $build/cells/$cell.v"
done

# Take the runs from design.json when it lists them
runs=("${default_runs[@]}")
if [ -f design.json ]; then
  mapfile -t listed < <(python3 -c 'import json; b = json.load(open("design.json")).get("bench") or {}; print("\n".join(b.get("plusargs") or []))')
  if [ "${#listed[@]}" -gt 0 ] && [ -n "${listed[0]}" ]; then runs=("${listed[@]}"); fi
fi
if [ "$#" -gt 0 ]; then runs=("$@"); fi

# Build
mkdir -p "$build/logs"
echo "building bench against: $rtl_files"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $x_flags \
     --top-module conduit_icg_tb -Mdir "$build/obj" $include_flags $tb_files $rtl_files $cell_models \
     > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/logs/$name.log"
  echo "running $name"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vconduit_icg_tb" $run_flags $plusargs +period_ns=1.25 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator reports after $finish, so the verdict is the last line before its report
  last=$(sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-24s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then grep -m 5 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | sed 's/^/    /'; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
