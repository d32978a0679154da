#!/usr/bin/env bash
# Window sequencer unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/sequencer}
jobs=${JOBS:-4}
mkdir -p "$build"

# build the bench
echo "sequencer: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module sequencer_tb -Mdir "$build/obj" "$root/rtl/sru_pkg.sv" "$root/tb/unit/cell_models.sv" \
    "$root/rtl/clock_gate.sv" "$root/rtl/window_sequencer.sv" "$root/tb/unit/sequencer_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "sequencer: FAIL, the bench did not build (log in $build/build.log)"
  exit 1
fi

# run each stimulus profile with its own seed; a run passes on its PASS line and exit 0
passed=0
failed=0
for run in "1|+windows=24" "2|+windows=24 +long_stalls=1" "3|+windows=40 +long_stalls=1" \
    "4|+windows=16 +write_stalls=1" "5|+windows=64 +resets=1" "6|+windows=64 +resets=1 +long_stalls=1"; do
  seed=${run%%|*}
  read -r -a plusargs <<< "${run#*|}"
  log=$build/run_$seed.log
  echo "sequencer: running seed $seed ${plusargs[*]}"
  status=0
  timeout 600 "$build/obj/Vsequencer_tb" "+verilator+seed+$seed" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  grep "^sequencer_tb: " "$log" | grep -v "^sequencer_tb: cycle [0-9]*, " || true
  if [ "$status" -eq 0 ] && grep -q "^sequencer_tb: PASS" "$log"; then
    passed=$((passed + 1))
  else
    echo "sequencer: seed $seed FAILED (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

echo "sequencer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
