#!/usr/bin/env bash
# Cross-power and peak unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/peaks}
seed=${SEED:-1}
jobs=${JOBS:-4}
cd "$root"

# make the reference vectors
echo "run_peaks: vectors with seed $seed in $build/vectors"
mkdir -p "$build"
python3 tb/unit/peak_reference.py --seed "$seed" --out "$build/vectors"

# build and run each bench in Verilator
passed=0
failed=0
for bench in cross_power_tb peak_tb; do
  case $bench in
    cross_power_tb) sources=(rtl/cordic_stage.sv rtl/cross_power.sv) ;;
    peak_tb) sources=(rtl/peak_tracker.sv rtl/peak_refine.sv) ;;
  esac
  echo "run_peaks: building $bench"
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-DECLFILENAME \
      --top-module "$bench" --Mdir "$build/$bench" \
      rtl/sru_pkg.sv rtl/clock_gate.sv tb/unit/cell_models.sv "${sources[@]}" "tb/unit/$bench.sv" \
      > "$build/$bench.build.log" 2>&1; then
    tail -n 20 "$build/$bench.build.log"
    echo "run_peaks: $bench FAIL (build)"
    failed=$((failed + 1))
    continue
  fi
  echo "run_peaks: running $bench"
  if "$build/$bench/V$bench" "+vectors=$build/vectors" 2>&1 | tee "$build/$bench.log" \
      && grep -q "^$bench: PASS" "$build/$bench.log"; then
    passed=$((passed + 1))
  else
    echo "run_peaks: $bench FAIL"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
