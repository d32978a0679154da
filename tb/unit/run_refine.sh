#!/usr/bin/env bash
# Quarter-pel refinement unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/refine}
seed=${SEED:-1}
jobs=${JOBS:-4}
cd "$root"
mkdir -p "$build"

# make the reference vectors, and a set from shifted thresholds
echo "run_refine: vectors with seed $seed in $build/vectors"
python3 tb/unit/refine_reference.py --seed "$seed" --out "$build/vectors"
echo "run_refine: vectors from a shifted threshold in $build/shifted"
python3 tb/unit/refine_reference.py --seed "$seed" --shift-threshold --out "$build/shifted" > "$build/shifted.log"

# build the bench
design=${REFINE_RTL:-rtl/peak_refine.sv}
echo "run_refine: building refine_tb with $design"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-DECLFILENAME \
    --top-module refine_tb --Mdir "$build/refine_tb" \
    rtl/clock_gate.sv tb/unit/cell_models.sv "$design" tb/unit/refine_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# run against the model
echo "run_refine: running refine_tb"
if timeout 60 "$build/refine_tb/Vrefine_tb" "+vectors=$build/vectors" "+seed=$seed" 2>&1 \
    | tee "$build/refine_tb.log" && grep -q "^refine_tb: PASS" "$build/refine_tb.log"; then
  passed=$((passed + 1))
else
  echo "run_refine: refine_tb FAIL"
  failed=$((failed + 1))
fi

# the shifted threshold must fail
echo "run_refine: running refine_tb against the shifted threshold, which must fail"
if timeout 60 "$build/refine_tb/Vrefine_tb" "+vectors=$build/shifted" "+seed=$seed" \
    > "$build/shifted_tb.log" 2>&1 || ! grep -q "^refine_tb: FAIL" "$build/shifted_tb.log"; then
  tail -n 5 "$build/shifted_tb.log"
  echo "run_refine: the shifted threshold was not detected"
  failed=$((failed + 1))
else
  grep -m 3 "vectors differ" "$build/shifted_tb.log"
  grep "^refine_tb: [0-9]* windows," "$build/shifted_tb.log"
  echo "run_refine: shifted threshold detected, as it must be"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
