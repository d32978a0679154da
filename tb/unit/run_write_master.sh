#!/usr/bin/env bash
# Write master unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
project=${PROJECT_DIR:-$PWD}
build=${BUILD_DIR:-$project/build/unit/write_master}
jobs=${JOBS:-4}
seeds=${SEEDS:-1 2 3 4}
simulator=${SIMULATOR:-four-state}
previous=${RELEASE_1_1_RTL:-$project/rtl/axi_write_master.sv}
mkdir -p "$build"

passed=0
failed=0
declare -A built

# Run the bench on one design: a label, a name for the design's build, the design, then
# plusargs. The bench's case lines are shown as it runs and the whole output goes to the label's log.
run_bench() {
  local label=$1
  local name=$2
  local design=$3
  shift 3
  local log=$build/$label.log
  local sources=("$root/rtl/clock_gate.sv" "$root/tb/unit/cell_models.sv" "$design" "$root/tb/unit/write_master_tb.sv")
  case $simulator in
    four-state)
      THREADS=1 timeout 120 "$project/tools/simulate.sh" rtl write_master_tb "${sources[@]}" "$@" 2>&1 \
        | tee "$log" | grep --line-buffered -v "coverage\|^simulate.sh" | sed -u "s/^/$label: /"
      return "${PIPESTATUS[0]}"
      ;;
    verilator)
      local folder=$build/$name
      if [ -z "${built[$name]:-}" ]; then
        echo "$label: building the bench with $design"
        if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-DECLFILENAME --top-module write_master_tb \
            --Mdir "$folder" "${sources[@]}" > "$folder.build.log" 2>&1; then
          tail -n 20 "$folder.build.log"
          echo "$label: build failed, log in $folder.build.log"
          return 1
        fi
        built[$name]=1
      fi
      timeout 120 "$folder/Vwrite_master_tb" "$@" 2>&1 \
        | tee "$log" | grep --line-buffered -v "coverage\|^- " | sed -u "s/^/$label: /"
      return "${PIPESTATUS[0]}"
      ;;
    *)
      echo "$label: unknown simulator $simulator"
      return 1
      ;;
  esac
}

# check that the simulator can be reached
if [ "$simulator" = four-state ] && [ ! -x "$project/tools/simulate.sh" ]; then
  echo "run_write_master: no tools/simulate.sh in $project; run from the project root or set PROJECT_DIR"
  echo "0 passed, 1 failed"
  echo "run_write_master: FAIL"
  exit 1
fi

# the release 1.2 module with each seed
design=$root/rtl/axi_write_master.sv
echo "run_write_master: $design in the $simulator simulator, seeds $seeds"
for seed in $seeds; do
  status=0
  run_bench "seed$seed" release_1_2 "$design" "+seed=$seed" || status=$?
  if [ "$status" -eq 0 ] && grep -q "^write_master_tb: PASS" "$build/seed$seed.log"; then
    passed=$((passed + 1))
  else
    echo "run_write_master: seed $seed FAILED (exit $status), log in $build/seed$seed.log"
    failed=$((failed + 1))
  fi
done

# The release 1.1 module takes a stray response as an answer, so the bench must fail on it.
seed=${seeds%% *}
echo "run_write_master: release 1.1 module $previous with seed $seed, which must fail"
if [ ! -f "$previous" ] || cmp -s "$previous" "$design"; then
  echo "run_write_master: no release 1.1 module apart from the one under test (set RELEASE_1_1_RTL)"
  failed=$((failed + 1))
else
  status=0
  run_bench release_1_1 release_1_1 "$previous" "+seed=$seed" > /dev/null || status=$?
  if [ "$status" -ne 0 ] && grep -q "^write_master_tb: cycle" "$build/release_1_1.log" \
      && ! grep -q "^write_master_tb: PASS" "$build/release_1_1.log"; then
    grep -m 4 "^write_master_tb: cycle" "$build/release_1_1.log" | sed 's/^write_master_tb: /release 1.1: /'
    echo "run_write_master: release 1.1 module fails, as it must"
    passed=$((passed + 1))
  else
    echo "run_write_master: release 1.1 module not caught (exit $status), log in $build/release_1_1.log"
    failed=$((failed + 1))
  fi
fi

# An end record of slot 31 that slot 29's end record inverts acts only while few bursts await B,
# so the bench must fail on it in the slave write acceptance case.
echo "run_write_master: a copy whose end record of slot 31 is inverted by slot 29's, which must fail"
read_design="read_verilog -sv $design; read_verilog -sv -lib $root/rtl/clock_gate.sv; prep -top axi_write_master"
inverted=$build/inverted_record.v
rm -f "$inverted"
yosys -q -p "$read_design; tee -q -o $build/record_cell.txt select -list w:burst_window_last %ci1 t:\$dff %i" \
  > "$build/inverted_record_yosys.log" 2>&1
cell=$(sed -n 's|^axi_write_master/||p' "$build/record_cell.txt" 2> /dev/null)
if [ "$(wc -w <<< "$cell")" -eq 1 ]; then
  yosys -q -p "$read_design; mutate -mode cnot1 -module axi_write_master -cell $cell -port Q -portbit 31 -ctrlbit 29;
    write_verilog -noattr $inverted" >> "$build/inverted_record_yosys.log" 2>&1
fi
if [ ! -s "$inverted" ]; then
  echo "run_write_master: no copy with the inverted record was made (register '$cell'), log in $build/inverted_record_yosys.log"
  failed=$((failed + 1))
else
  status=0
  run_bench inverted_record inverted_record "$inverted" "+seed=$seed" > /dev/null || status=$?
  first=$(grep -m 1 "^write_master_tb: cycle" "$build/inverted_record.log" | sed 's/^write_master_tb: //')
  if [ "$status" -ne 0 ] && [[ "$first" == *", slave write acceptance: "* ]]; then
    echo "inverted record: $first"
    echo "run_write_master: the inverted record fails in the slave write acceptance case, as it must"
    passed=$((passed + 1))
  else
    echo "run_write_master: the inverted record is not caught by the slave write acceptance case (exit $status${first:+, first report: $first}), log in $build/inverted_record.log"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "run_write_master: FAIL"
  exit 1
fi
echo "run_write_master: PASS"
