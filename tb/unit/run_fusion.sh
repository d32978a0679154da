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
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module fusion_tb -Mdir "$build/obj" -I"$root" \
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
for unit in "candidate test" fusion; do
  if ! grep -q "^ram_read_check: $unit tile RAM: [1-9][0-9]* takes, 0 without" "$build/sim.log"; then
    echo "FAIL: the read check of the $unit did not report, log in $build/sim.log"
    exit 1
  fi
done

# Each read check must fail on a copy of its unit that takes the word one cycle late: the candidate test's word
# register enabled a stage later, or the fusion's tag pipeline a stage longer than its reads.
echo "fusion: read checks on units that take the word one cycle late, in the four-state simulator"
python3 "$root/tb/unit/fusion_reference.py" --cases 4 --seed "$seed" --out "$build/late_cases.hex" \
  > "$build/late_reference.log" 2>&1 || { echo "FAIL: reference script for the late takes"; exit 1; }
for fault in "candidate_test|s/\.enable     (tag_valid\[TAG_STAGES-2\])/.enable     (tag_valid[TAG_STAGES-1])/|candidate test" \
    "fusion|s/TAG_STAGES = TILE_READ_LATENCY + 1;/TAG_STAGES = TILE_READ_LATENCY + 2;/|fusion"; do
  IFS='|' read -r unit change name <<< "$fault"
  sed "$change" "$root/rtl/$unit.sv" > "$build/late_$unit.sv"
  if cmp -s "$root/rtl/$unit.sv" "$build/late_$unit.sv"; then
    echo "FAIL: the late take no longer applies to rtl/$unit.sv"
    exit 1
  fi
  sources=()
  for file in rtl/sru_pkg.sv tb/unit/cell_models.sv tb/macros/fakeram_256x64.sv rtl/clock_gate.sv rtl/tile_ram.sv \
      rtl/candidate_test.sv rtl/fusion.sv tb/unit/fusion_tb.sv; do
    if [ "$file" = "rtl/$unit.sv" ]; then
      sources+=("$build/late_$unit.sv")
    else
      sources+=("$root/$file")
    fi
  done
  log=$build/late_$unit.log
  status=0
  (cd "$root" && SEED=$seed THREADS=4 tools/simulate.sh rtl fusion_tb "${sources[@]}" +cases="$build/late_cases.hex") \
    > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] || ! grep -q "ram_read_check: $name tile RAM: read result taken" "$log"; then
    echo "FAIL: the read check of the $name passes a late take (exit $status), log in $log"
    exit 1
  fi
  echo "fusion: $(grep -m 1 "ram_read_check: $name tile RAM: read result taken" "$log")"
done
