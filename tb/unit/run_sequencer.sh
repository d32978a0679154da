#!/usr/bin/env bash
# Window sequencer unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
pipelines=${1:-${PIPELINES:-3}}
build=${BUILD_DIR:-$root/build/unit/sequencer_$pipelines}
jobs=${JOBS:-4}
case $pipelines in
  2 | 3) ;;
  *)
    echo "usage: run_sequencer.sh [2|3], or PIPELINES=2|3"
    exit 2
    ;;
esac
mkdir -p "$build"

# build the bench
echo "sequencer: building with $pipelines pipelines in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    "+define+SRU_PIPELINES=$pipelines" \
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
    "4|+windows=16 +write_stalls=1" "5|+windows=64 +resets=1" "6|+windows=64 +resets=1 +long_stalls=1" \
    "7|+windows=40 +aligned=1"; do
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

# Each check of the pass starts must fail on a damaged copy of the sequencer. Each entry is a name, the pipeline
# counts it runs at, the change, the message that must appear, the seed and the plusargs.
faults=(
  "window_late|2 3|s/WINDOW_THRESHOLD = WINDOW_PERIOD - 20;/WINDOW_THRESHOLD = WINDOW_PERIOD + 12;/|cycles after the last window, expected|7|+windows=8 +aligned=1"
  "second_early|2|s/PASS_THRESHOLD = PASS_PERIOD - 20;/PASS_THRESHOLD = PASS_PERIOD - 52;/|second pass starts 2080 cycles after the first|1|+windows=8"
  "window_between|2|s/assign forward_second = second_pending;/assign forward_second = second_due;/; s/ \& spacing_met \& ~second_pending)/ \& spacing_met)/; s/WINDOW_THRESHOLD = WINDOW_PERIOD - 20;/WINDOW_THRESHOLD = PASS_PERIOD - 500;/|a new window is requested between the passes|1|+windows=8"
  "reset_kept|2|0,/second_pending <= 1.b0;/s//second_pending <= second_pending;/|requests in reset: read ., write ., forward ., second 1|5|+windows=64 +resets=1"
)
mkdir -p "$build/faults"
for fault in "${faults[@]}"; do
  IFS='|' read -r name counts change message seed arguments <<< "$fault"
  if [[ " $counts " != *" $pipelines "* ]]; then
    continue
  fi
  copy=$build/faults/$name.sv
  sed "$change" "$root/rtl/window_sequencer.sv" > "$copy"
  if cmp -s "$root/rtl/window_sequencer.sv" "$copy"; then
    echo "sequencer: FAIL, fault $name leaves rtl/window_sequencer.sv unchanged"
    failed=$((failed + 1))
    continue
  fi
  read -r -a plusargs <<< "$arguments"
  log=$build/faults/$name.log
  echo "sequencer: fault $name, which must fail with \"$message\""
  status=0
  if verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      "+define+SRU_PIPELINES=$pipelines" --top-module sequencer_tb -Mdir "$build/faults/$name" \
      "$root/rtl/sru_pkg.sv" "$root/tb/unit/cell_models.sv" "$root/rtl/clock_gate.sv" "$copy" \
      "$root/tb/unit/sequencer_tb.sv" > "$build/faults/$name.build.log" 2>&1; then
    timeout 600 "$build/faults/$name/Vsequencer_tb" "+verilator+seed+$seed" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  else
    echo "sequencer: fault $name did not build, log in $build/faults/$name.build.log"
  fi
  if [ "$status" -ne 0 ] && grep -q "^sequencer_tb: cycle [0-9]*: .*$message" "$log"; then
    echo "sequencer: fault $name failed as it must: $(grep -m 1 "^sequencer_tb: cycle [0-9]*: .*$message" "$log")"
  else
    echo "sequencer: FAIL, fault $name was not caught (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

echo "sequencer: $pipelines pipelines, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
