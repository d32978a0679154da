#!/usr/bin/env bash
# Top-level testbench with the window monitors
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-check}
build=${BUILD_DIR:-$root/build/bench_monitor}
jobs=${JOBS:-4}
case $mode in
  check | reset-test | spectrum-test) ;;
  *)
    echo "usage: run_window_monitor.sh [check|reset-test|spectrum-test]"
    exit 2
    ;;
esac
cd "$root"

# The monitors watch the two-pipeline derivative at its window goal and period.
period=0.962
rtl=(rtl/sru_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/sru_pkg.sv ]; then
    rtl+=("$file")
  fi
done
models=(tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv tb/unit/cell_models.sv)
bench=(tb/axi_memory.sv tb/descriptor_driver.sv tb/axi_protocol_checks.sv tb/tuxford_sru_tb.sv)

# Build one copy of the bench: its folder name, then its sources. Without optimization the build takes under a
# minute, against about six with Verilator's default, and the runs take longer only by seconds.
build_bench() {
  local name=$1
  shift
  echo "$mode: building $name"
  rm -rf "$build/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${build_jobs:-$jobs}" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+SRU_PIPELINES=2 +define+SRU_WINDOW_GOAL=4224 \
      --top-module tuxford_sru_tb -Mdir "$build/$name" "$@" tb/window_monitor.sv > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "$mode: FAIL, $name did not build (log in $build/$name.build.log)"
    exit 1
  fi
}

# Run one test of a built copy into its log, with a time limit
run_bench() {
  local name=$1
  local run=$2
  local log=$build/$name/${run%% *}.log
  local status=0
  read -r -a plusargs <<< "+test=$run +period_ns=$period"
  timeout 600 "$build/$name/Vtuxford_sru_tb" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
}

mkdir -p "$build"

# The twelve runs of the sign-off, four at a time. Each must pass, the spectrum RAM monitor must have seen windows
# read back, and the runs with resets between passes must have placed every one of them.
if [ "$mode" = check ]; then
  build_bench monitor "${rtl[@]}" "${models[@]}" "${bench[@]}"
  runs=(workload latency backpressure errors config split4k motion limits reset_core reset_fabric reset_both
        "seeds +seed=2")
  failed=0
  echo "check: running ${#runs[@]} tests, $jobs at a time"
  for ((i = 0; i < ${#runs[@]}; i += jobs)); do
    for run in "${runs[@]:i:jobs}"; do
      run_bench monitor "$run" &
    done
    wait
  done
  for run in "${runs[@]}"; do
    test=${run%% *}
    log=$build/monitor/$test.log
    grep -E "^pass_monitor: reset " "$log" | sed "s/^/$test: /"
    placed=$(grep -E "^pass_monitor: [0-9]+ of [0-9]+ resets between passes placed" "$log" | sed "s/^pass_monitor: //")
    read_back=$(grep -E "^spectrum_ram_monitor: " "$log" | sed "s/^spectrum_ram_monitor: //")
    case $test in
      reset_core | reset_fabric) wanted="1 of 1 resets" ;;
      reset_both) wanted="12 of 12 resets" ;;
      *) wanted="0 of 0 resets" ;;
    esac
    if [ "$(cat "$log.status")" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
      echo "$test: FAIL (exit $(cat "$log.status")), log in $log"
      grep -m 5 "^ERROR" "$log"
      failed=$((failed + 1))
    elif [[ "$placed" != "$wanted"* ]]; then
      echo "$test: FAIL, the pass monitor reports '$placed', expected $wanted placed"
      failed=$((failed + 1))
    elif ! [[ "$read_back" =~ ^[1-9][0-9]*\ windows\ read\ back,.*\ 0\ errors$ ]]; then
      echo "$test: FAIL, the spectrum RAM monitor reports '$read_back'"
      failed=$((failed + 1))
    else
      echo "$test: passed, $placed, $read_back"
    fi
  done
  echo "check: ${#runs[@]} runs, $failed failed"
  [ "$failed" -eq 0 ] || exit 1
  exit 0
fi

# A damaged copy must fail the one run given with each of the expected messages
expect_failure() {
  local name=$1
  local run=$2
  shift 2
  local log=$build/$name/${run%% *}.log
  local missing=0
  run_bench "$name" "$run"
  for message in "$@"; do
    if ! grep -q -E "$message" "$log"; then
      echo "$mode: FAIL, $name does not fail with '$message'"
      missing=1
    fi
  done
  if [ "$(cat "$log.status")" -eq 0 ] || ! grep -q "^BENCH FAIL" "$log" || [ "$missing" -ne 0 ]; then
    echo "$mode: FAIL, $name is not failed by the monitors (exit $(cat "$log.status")), log in $log"
    exit 1
  fi
  echo "$mode: $name fails as it must:"
  for message in "$@"; do
    grep -m 1 -E "$message" "$log"
  done
  grep "^BENCH FAIL" "$log"
  grep -E "words (equal|differ from) expected.hex" "$log" | sed "s/^/$mode: /"
  others=$(grep "^ERROR" "$log" | grep -v -c -E "pass_monitor|spectrum_ram_monitor")
  echo "$mode: $others of the errors shown come from the bench's own checks"
}

# The bench with one reset between passes moved into the read-back of pass B, and the sequencer with its pending
# pass B kept through a reset, built side by side on half the threads each
if [ "$mode" = reset-test ]; then
  rm -rf "$build/reset_moved_source" && mkdir -p "$build/reset_moved_source/tb"
  cp tb/tuxford_sru_tb.sv "$build/reset_moved_source/tb/"
  if ! patch -d "$build/reset_moved_source" -p1 --no-backup-if-mismatch < tb/faults/pass_reset_moved.patch; then
    echo "$mode: FAIL, tb/faults/pass_reset_moved.patch no longer applies"
    exit 1
  fi
  copy=$build/sequencer_second_kept.sv
  sed "0,/second_pending <= 1'b0;/s//second_pending <= second_pending;/" rtl/window_sequencer.sv > "$copy"
  if cmp -s rtl/window_sequencer.sv "$copy"; then
    echo "$mode: FAIL, the change no longer applies to rtl/window_sequencer.sv"
    exit 1
  fi
  build_jobs=$(( jobs > 1 ? jobs / 2 : 1 ))
  build_bench reset_moved "${rtl[@]}" "${models[@]}" \
    "${bench[@]/tb\/tuxford_sru_tb.sv/$build/reset_moved_source/tb/tuxford_sru_tb.sv}" &
  first=$!
  build_bench second_kept "${rtl[@]/rtl\/window_sequencer.sv/$copy}" "${models[@]}" "${bench[@]}" &
  second=$!
  wait "$first" || exit 1
  wait "$second" || exit 1
  expect_failure reset_moved reset_core \
    "pass_monitor: reset 1 falls in stage 'A read back during pass B', expected 'A held in the spectrum RAM'"
  # The FFT pipeline's own assertion would stop this run first, so it runs without the design's assertions, as
  # the sign-off's mutant check builds the design.
  expect_failure second_kept "reset_both +verilator+noassert" \
    "pass_monitor: pass B starts with no pass A since the last reset" \
    "pass_monitor: a pass starts [0-9]+ cycles after the last one, expected 2112 or more"
fi

# The spectrum buffer with two wrong addresses. Word 37 goes to word 38 whenever its last sample is negative, so that
# word 38 is written twice and pass B of such a window reads word 37 of an earlier one. Word 100 is read from word
# 101, so that it is never read back.
if [ "$mode" = spectrum-test ]; then
  copy=$build/spectrum_words_moved.sv
  sed -e "s/^      ram_addr <= read_offset\[9:2\];/      ram_addr <= read_offset[9:2] + 8'(read_offset[9:2] == 8'd100);/" \
      -e "s/^      ram_addr <= sample_index\[9:2\];/      ram_addr <= sample_index[9:2] + 8'(sample_index[9:2] == 8'd37 \&\& in_data[23]);/" \
    rtl/spectrum_buffer.sv > "$copy"
  if [ "$(diff rtl/spectrum_buffer.sv "$copy" | grep -c '^>')" -ne 2 ]; then
    echo "$mode: FAIL, the two changes no longer apply to rtl/spectrum_buffer.sv"
    exit 1
  fi
  build_bench words_moved "${rtl[@]/rtl\/spectrum_buffer.sv/$copy}" "${models[@]}" "${bench[@]}"
  expect_failure words_moved workload \
    "spectrum_ram_monitor: word 38 of window [0-9]+ written again before its read-back" \
    "spectrum_ram_monitor: read of word 37 in window [0-9]+ finds the word of window [0-9]+" \
    "spectrum_ram_monitor: word 100 of window [0-9]+ was never read back"
fi
