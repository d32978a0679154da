#!/usr/bin/env bash
# Spectrum buffer unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/spectrum}
jobs=${JOBS:-4}
rm -rf "$build"
mkdir -p "$build/faults"
cd "$root"

# The buffer exists with two pipelines only.
sources=(+define+SRU_PIPELINES=2 rtl/sru_pkg.sv rtl/clock_gate.sv rtl/spectrum_buffer.sv rtl/transpose_ram.sv
         tb/macros/fakeram_256x128.sv tb/unit/cell_models.sv tb/unit/spectrum_tb.sv)

# Print the bench's counts and verdict from a log.
show() {
  grep -E "^spectrum_tb: |^ram_read_check: " "$1" | grep -v "^spectrum_tb: cycle [0-9]*, reset" || true
}

# A run passes on exit 0, its PASS line and the read check's count with no miss.
passed() {
  [ "$1" -eq 0 ] && grep -q "^spectrum_tb: PASS" "$2" \
    && grep -q "^ram_read_check: spectrum RAM: [1-9][0-9]* takes, 0 without" "$2"
}

failed=0
runs=0

# random stalls and resets in Verilator, from random register states
echo "spectrum: building in $build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module spectrum_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "spectrum: FAIL, the bench did not build (log in $build/build.log)"
  exit 1
fi
for run in "1|+windows=32" "2|+windows=48 +stalls=1" "3|+windows=96 +resets=1" "4|+windows=96 +resets=1 +stalls=1"; do
  seed=${run%%|*}
  read -r -a plusargs <<< "${run#*|}"
  log=$build/verilator_$seed.log
  echo "spectrum: Verilator run with seed $seed ${plusargs[*]}"
  status=0
  timeout 600 "$build/obj/Vspectrum_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "${plusargs[@]}" \
    > "$log" 2>&1 || status=$?
  show "$log"
  runs=$((runs + 1))
  if ! passed "$status" "$log"; then
    echo "spectrum: FAIL, Verilator run with seed $seed (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

# the same bench in the four-state simulator
log=$build/four_state.log
echo "spectrum: four-state run with seed 5 +windows=48 +resets=1 +stalls=1"
status=0
SEED=5 THREADS="$jobs" timeout 600 tools/simulate.sh rtl spectrum_tb "${sources[@]}" +windows=48 +resets=1 +stalls=1 \
  > "$log" 2>&1 || status=$?
show "$log"
runs=$((runs + 1))
if ! passed "$status" "$log"; then
  echo "spectrum: FAIL, four-state run (exit $status), log in $log"
  failed=$((failed + 1))
fi

# Each check must fail on a damaged copy of the buffer, built without the buffer's own assertions so that the
# bench's checks are the ones seen. Each entry is a name, the change, the message that must appear and the plusargs.
faults=(
  "read_three_ahead#s/localparam int READ_LEAD = 2;/localparam int READ_LEAD = 3;/#ram_read_check: spectrum RAM: read result taken#+windows=4"
  "lane_previous_access#s/ram_enable <= write_next | read_next;/ram_enable <= write_next | (read_next \\&\\& read_offset[1:0] == 2'd0);/#ram_read_check: spectrum RAM: read result taken#+windows=4"
  "write_read_overlap#s/assign write_next = collect \\&/assign write_next = in_valid \\&/#where the read of word#+windows=4"
  "half_written#s/(sample_index\\[1:0\\] == 2'd3);/(sample_index[1:0] == 2'd3) \\& ~sample_index[9];/#takes the word of window#+windows=4"
  "read_before_write#s/READ_DECODE_START = PASS_PERIOD - READ_LEAD - 1;/READ_DECODE_START = READ_LEAD;/#before its write#+windows=4"
  "lanes_swapped#s/2'd1: a_data = ram_rdata\\[47:24\\];/2'd1: a_data = ram_rdata[71:48];/#lane 1)#+windows=4"
  "first_early#s/assign a_first = read_first\\[READ_LEAD\\];/assign a_first = read_first[READ_LEAD - 1];/#out of step#+windows=4"
  "reset_kept#0,/expect_second <= 1'b0;/s//expect_second <= expect_second;/#out of step#+windows=48 +resets=1"
  "collect_gate_open#/u_collect_gate/,/);/ s/.test_enable(scan_en)/.test_enable(1'b1)/#collect clock#+windows=4"
  "replay_long#s/REPLAY_CYCLES = READ_DECODE_END + 1;/REPLAY_CYCLES = READ_DECODE_END + 2;/#replay clock#+windows=4"
)
for fault in "${faults[@]}"; do
  IFS='#' read -r name change message arguments <<< "$fault"
  copy=$build/faults/$name.sv
  sed "$change" rtl/spectrum_buffer.sv > "$copy"
  if cmp -s rtl/spectrum_buffer.sv "$copy"; then
    echo "spectrum: FAIL, fault $name leaves rtl/spectrum_buffer.sv unchanged"
    failed=$((failed + 1))
    continue
  fi
  read -r -a plusargs <<< "$arguments"
  log=$build/faults/$name.log
  echo "spectrum: fault $name, which must fail with \"$message\""
  status=0
  if verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --no-assert \
      --top-module spectrum_tb -Mdir "$build/faults/$name" "${sources[@]/rtl\/spectrum_buffer.sv/$copy}" \
      > "$build/faults/$name.build.log" 2>&1; then
    timeout 600 "$build/faults/$name/Vspectrum_tb" +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1 || status=$?
  else
    echo "spectrum: fault $name did not build, log in $build/faults/$name.build.log"
  fi
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "spectrum: fault $name failed as it must: $(grep -m 1 -- "$message" "$log")"
  else
    echo "spectrum: FAIL, fault $name was not caught (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

echo "spectrum: $runs runs and ${#faults[@]} damaged copies, $failed wrong"
if [ "$failed" -ne 0 ]; then
  echo "spectrum: FAIL"
  exit 1
fi
echo "spectrum: PASS"
