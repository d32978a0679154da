#!/usr/bin/env bash
# Candidate test and fusion unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fusion}
cases=${CASES:-64}
seed=${SEED:-1}
mkdir -p "$build"

# Generate the cases and their expected results
echo "fusion: generating $cases cases with seed $seed"
if ! python3 "$root/tb/unit/fusion_reference.py" --cases "$cases" --seed "$seed" --out "$build/cases.hex" \
    > "$build/reference.log" 2>&1; then
  tail -n 20 "$build/reference.log"
  echo "FAIL: reference script"
  exit 1
fi

# Build the testbench
echo "fusion: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module fusion_tb -Mdir "$build/obj" \
    "$root/rtl/sru_pkg.sv" \
    "$root/tb/unit/cell_models.sv" \
    "$root/tb/macros/fakeram_256x64.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/tile_ram.sv" \
    "$root/rtl/candidate_test.sv" \
    "$root/rtl/fusion.sv" \
    "$root/tb/unit/fusion_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: fusion testbench did not build"
  exit 1
fi

# Run it; a run without a PASS line fails
echo "fusion: running"
status=0
"$build/obj/Vfusion_tb" +cases="$build/cases.hex" +verilator+seed+"$seed" 2>&1 | tee "$build/sim.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/sim.log"; then
  echo "FAIL: fusion unit test (exit $status), log in $build/sim.log"
  exit 1
fi
