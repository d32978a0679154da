#!/usr/bin/env bash
# RAM wrapper unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ram_wrappers}
jobs=${JOBS:-4}
seeds=${SEEDS:-1 2 3}
rm -rf "$build"
mkdir -p "$build/faults"
cd "$root"

models=(tb/unit/cell_models.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_64x64.sv)
wrappers=(rtl/tile_ram.sv rtl/transpose_ram.sv rtl/cdc_ram.sv)

# Print the bench's counts and verdict from a log.
show() {
  grep -E "^ram_wrappers_tb: |^PASS|^FAIL" "$1" || true
}

# A run passes on exit 0, its PASS line and a count line of every wrapper.
passed() {
  [ "$1" -eq 0 ] && grep -q "^PASS$" "$2" && [ "$(grep -c "^ram_wrappers_tb: .* [0-9]* errors$" "$2")" -eq 4 ]
}

failed=0

# the wrappers in the four-state simulator
for seed in $seeds; do
  log=$build/four_state_$seed.log
  echo "ram_wrappers: four-state run with seed $seed"
  SEED=$seed THREADS=1 timeout 600 tools/simulate.sh rtl ram_wrappers_tb rtl/clock_gate.sv "${wrappers[@]}" \
    "${models[@]}" tb/unit/ram_wrappers_tb.sv > "$log" 2>&1
  status=$?
  show "$log"
  if ! passed "$status" "$log"; then
    echo "ram_wrappers: FAIL, four-state run with seed $seed (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

# the same bench in Verilator, from random register states
echo "ram_wrappers: building in $build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-DECLFILENAME --top-module ram_wrappers_tb \
    -Mdir "$build/obj" rtl/clock_gate.sv "${wrappers[@]}" "${models[@]}" tb/unit/ram_wrappers_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "ram_wrappers: FAIL, the bench did not build in Verilator (log in $build/build.log)"
  exit 1
fi
for seed in $seeds; do
  log=$build/verilator_$seed.log
  echo "ram_wrappers: Verilator run with seed $seed"
  timeout 600 "$build/obj/Vram_wrappers_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
  status=$?
  show "$log"
  if ! passed "$status" "$log"; then
    echo "ram_wrappers: FAIL, Verilator run with seed $seed (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

# Each check of the bench must fail on a damaged copy of one wrapper, or on a run too short to reach every case.
# Each entry is a name, the wrapper, the change, the message that must appear and the plusargs.
faults=(
  "scrambled|tile_ram|s/\.addr_in(addr),/.addr_in(addr ^ 8'd1),/|macro word|"
  "gate_open|tile_ram|/u_macro_gate/,/);/ s/\.enable     (ce)/.enable     (1'b1)/|macro clock edges, expected 0|"
  "idle_flip|tile_ram|s/posedge data_clk/posedge clk/;s/rdata <= macro_rdata;/rdata <= accessed ? macro_rdata : ~rdata;/|without an access|"
  "read_gate_open|transpose_ram|s/\.enable     (accessed)/.enable     (1'b1)/|read register clock edges, expected 0|"
  "early_read|cdc_ram|s/\.enable     (read_accessed)/.enable     (read_enable)/|read result|"
  "write_scan|cdc_ram|/u_write_gate/,/);/ s/\.test_enable(scan_en)/.test_enable(1'b0)/|write clock edges, expected 1|"
  "short_run|||a case was not reached|+cycles=400"
)
for fault in "${faults[@]}"; do
  IFS='|' read -r name wrapper change message arguments <<< "$fault"
  sources=()
  for file in "${wrappers[@]}"; do
    if [ "$file" = "rtl/$wrapper.sv" ]; then
      sed "$change" "$file" > "$build/faults/$name.sv"
      if cmp -s "$file" "$build/faults/$name.sv"; then
        echo "ram_wrappers: FAIL, fault $name leaves $file unchanged"
        failed=$((failed + 1))
        continue 2
      fi
      sources+=("$build/faults/$name.sv")
    else
      sources+=("$file")
    fi
  done
  read -r -a plusargs <<< "$arguments"
  log=$build/faults/$name.log
  echo "ram_wrappers: fault $name, which must fail with \"$message\""
  SEED=1 THREADS=1 timeout 600 tools/simulate.sh rtl ram_wrappers_tb rtl/clock_gate.sv "${sources[@]}" "${models[@]}" \
    tb/unit/ram_wrappers_tb.sv "${plusargs[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "ERROR.*$message" "$log"; then
    echo "ram_wrappers: fault $name failed as it must: $(grep -m 1 "ERROR.*$message" "$log")"
  else
    echo "ram_wrappers: FAIL, fault $name was not caught (exit $status), log in $log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "ram_wrappers: FAIL, $failed runs or faults wrong"
  exit 1
fi
echo "ram_wrappers: PASS"
