#!/usr/bin/env bash
# Control, AXI, crossing and top-level unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
pipelines=${1:-${PIPELINES:-3}}
build=${BUILD_DIR:-$root/build/unit/control_$pipelines}
jobs=${JOBS:-4}
case $pipelines in
  2 | 3) ;;
  *)
    echo "usage: run_control.sh [2|3], or PIPELINES=2|3"
    exit 2
    ;;
esac
mkdir -p "$build"
echo "control: $pipelines pipelines"

passed=0
failed=0

# Build one testbench: name, top module, then its sources.
build_test() {
  local name=$1
  local top=$2
  shift 2
  local missing=0
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "$name: missing $file"
      missing=1
    fi
  done
  if [ "$missing" -ne 0 ]; then
    return 1
  fi
  echo "$name: building"
  # One C++ function per process, because Verilator 5.046 loses the state of a fork when it
  # splits a long initial block across functions.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 -j "$jobs" -I"$root" \
      "+define+SRU_PIPELINES=$pipelines" --top-module "$top" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "$name: build failed, log in $build/$name.build.log"
    return 1
  fi
}

# Run one built testbench with its plusargs; it passes on a TEST PASS line and exit 0.
run_test() {
  local name=$1
  local top=$2
  local label=$3
  shift 3
  local log="$build/$label.log"
  local status=0
  echo "$label: running"
  "$build/$name/V$top" "$@" > "$log" 2>&1 || status=$?
  grep -v '^- ' "$log" | grep -v '^top: desc_done ' || true
  if [ "$status" -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q '^TEST FAIL' "$log"; then
    echo "$label: passed"
    passed=$((passed + 1))
  else
    echo "$label: FAILED (exit $status), log in $log"
    failed=$((failed + 1))
  fi
}

# Each read check of a run must report its takes, none of them without an access.
check_reads() {
  local label=$1
  shift
  for name in "$@"; do
    if ! grep -q "^ram_read_check: $name: [1-9][0-9]* takes, 0 without" "$build/$label.log"; then
      echo "$label: FAILED, the read check of the $name did not report"
      failed=$((failed + 1))
    fi
  done
}

# Run a copy of one unit that takes its RAM words one cycle late, in the four-state simulator: label, top,
# unit, the change, the names of the read checks that must fail, then the sources.
late_take() {
  local label=$1 top=$2 unit=$3 change=$4 names=$5
  shift 5
  local copy=$build/$label.sv
  local log=$build/$label.log
  local sources=()
  local status=0
  sed "$change" "$root/rtl/$unit.sv" > "$copy"
  if cmp -s "$root/rtl/$unit.sv" "$copy"; then
    echo "$label: FAILED, the late take no longer applies to rtl/$unit.sv"
    failed=$((failed + 1))
    return
  fi
  for file in "$@"; do
    if [ "$file" = "$root/rtl/$unit.sv" ]; then
      sources+=("$copy")
    else
      sources+=("$file")
    fi
  done
  echo "$label: running, the read checks must fail"
  (cd "$root" && SEED=1 THREADS="$jobs" timeout 600 tools/simulate.sh rtl "$top" \
    "+define+SRU_PIPELINES=$pipelines" "${sources[@]}") > "$log" 2>&1 \
    || status=$?
  IFS='|' read -r -a names <<< "$names"
  for name in "${names[@]}"; do
    if [ "$status" -ne 0 ] && grep -q "ram_read_check: $name: read result taken" "$log"; then
      echo "$label: $(grep -m 1 "ram_read_check: $name: read result taken" "$log")"
    else
      echo "$label: FAILED, the read check of the $name passes the late take (exit $status), log in $log"
      failed=$((failed + 1))
    fi
  done
}

models=("$root/tb/unit/cell_models.sv" "$root/tb/macros/fakeram_256x64.sv"
        "$root/tb/macros/fakeram_256x128.sv" "$root/tb/macros/fakeregfile_64x64.sv")

# descriptor unit
if build_test descriptor control_descriptor_tb "$root/rtl/sru_pkg.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/descriptor_unit.sv" "${models[@]}" "$root/tb/unit/control_descriptor_tb.sv"; then
  run_test descriptor control_descriptor_tb descriptor
else
  failed=$((failed + 1))
fi

# window function
if build_test window control_window_tb "$root/rtl/sru_pkg.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/tile_ram.sv" "$root/rtl/window_function.sv" "${models[@]}" \
    "$root/tb/unit/control_window_tb.sv"; then
  run_test window control_window_tb window
  check_reads window "window function tile RAM"
else
  failed=$((failed + 1))
fi

# AXI masters with the FIFOs and crossings, two seeds
if build_test axi control_axi_tb "$root/rtl/sru_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_bits.sv" \
    "$root/rtl/reset_sync.sv" "$root/rtl/cdc_ram.sv" "$root/rtl/async_fifo.sv" "$root/rtl/cdc_request.sv" \
    "$root/rtl/axi_read_master.sv" "$root/rtl/axi_write_master.sv" "${models[@]}" \
    "$root/tb/unit/control_axi_tb.sv"; then
  run_test axi control_axi_tb axi_seed1 +verilator+seed+1
  run_test axi control_axi_tb axi_seed2 +verilator+seed+2
  check_reads axi_seed1 "read FIFO RAM" "write FIFO RAM"
  check_reads axi_seed2 "read FIFO RAM" "write FIFO RAM"
else
  failed=$((failed + 2))
fi

# whole top: one window, a row of six, and one window after each reset alone
rtl=("$root/rtl/sru_pkg.sv")
for file in "$root"/rtl/*.sv; do
  if [ "$file" != "$root/rtl/sru_pkg.sv" ]; then
    rtl+=("$file")
  fi
done
for unit in fft_pipeline cross_power peak_tracker peak_refine candidate_test fusion; do
  rtl+=("$root/rtl/$unit.sv")
done
rtl=($(printf '%s\n' "${rtl[@]}" | awk '!seen[$0]++'))

# With two pipelines the spectrum buffer's check is bound in, and each run must report its windows.
checks=()
if [ "$pipelines" = 2 ]; then
  checks=("$root/tb/unit/spectrum_check.sv")
fi
if build_test top control_top_tb "${rtl[@]}" "${models[@]}" "${checks[@]}" "$root/tb/unit/control_top_tb.sv"; then
  for run in "top_smoke|" "top_six_windows|+windows=6" "top_core_reset|+reset=core" "top_fabric_reset|+reset=fabric"; do
    label=${run%%|*}
    run_test top control_top_tb "$label" ${run#*|}
    if [ "$pipelines" = 2 ] && ! grep -q "^spectrum_check: [1-9][0-9]* windows, [1-9][0-9]* A samples checked, 0 errors" \
        "$build/$label.log"; then
      echo "$label: FAILED, the spectrum buffer's check did not report its windows"
      failed=$((failed + 1))
    fi
  done
else
  failed=$((failed + 4))
fi

# With two pipelines the spectrum buffer's check must fail a copy whose lanes 1 and 2 are swapped.
if [ "$pipelines" = 2 ]; then
  copy=$build/spectrum_lanes_swapped.sv
  log=$build/top_lanes_swapped.log
  sed "s/2'd1: a_data = ram_rdata\[47:24\];/2'd1: a_data = ram_rdata[71:48];/" "$root/rtl/spectrum_buffer.sv" > "$copy"
  echo "top_lanes_swapped: running, the spectrum buffer's check must fail"
  status=0
  if cmp -s "$root/rtl/spectrum_buffer.sv" "$copy"; then
    echo "top_lanes_swapped: FAILED, the change no longer applies to rtl/spectrum_buffer.sv"
    failed=$((failed + 1))
  else
    (cd "$root" && SEED=1 THREADS="$jobs" timeout 600 tools/simulate.sh rtl control_top_tb "+define+SRU_PIPELINES=2" \
      "${rtl[@]/$root\/rtl\/spectrum_buffer.sv/$copy}" "${models[@]}" "${checks[@]}" "$root/tb/unit/control_top_tb.sv") \
      > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && grep -q "spectrum_check: cycle [0-9]*: A sample" "$log"; then
      echo "top_lanes_swapped: $(grep -m 1 "spectrum_check: cycle [0-9]*: A sample" "$log")"
    else
      echo "top_lanes_swapped: FAILED, the spectrum buffer's check passes the swapped lanes (exit $status), log in $log"
      failed=$((failed + 1))
    fi
  fi
fi

# the window function's read pipeline and the FIFO's read_valid one stage longer
late_take window_late_take control_window_tb window_function \
  's/^  logic        read_pending;$/&\n  logic        read_late;/; s/read_pending <= rd_enable;/read_late <= rd_enable;\n      read_pending <= read_late;/' \
  "window function tile RAM" "$root/rtl/sru_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/tile_ram.sv" \
  "$root/rtl/window_function.sv" "${models[@]}" "$root/tb/unit/control_window_tb.sv"
late_take axi_late_take control_axi_tb async_fifo \
  's/^  logic       read_pending;$/&\n  logic       read_late;/; s/read_valid <= read_pending;/read_late <= read_pending;\n      read_valid <= read_late;/' \
  "read FIFO RAM|write FIFO RAM" "$root/rtl/sru_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_bits.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/cdc_ram.sv" "$root/rtl/async_fifo.sv" "$root/rtl/cdc_request.sv" \
  "$root/rtl/axi_read_master.sv" "$root/rtl/axi_write_master.sv" "${models[@]}" "$root/tb/unit/control_axi_tb.sv"

echo "control: $pipelines pipelines, $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  exit 1
fi
