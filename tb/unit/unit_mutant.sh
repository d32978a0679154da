#!/usr/bin/env bash
# One candidate test, window sequencer or spectrum buffer design in the unit bench and the top-level testbench
set -uo pipefail

name=$1
unit=$2
design=$3
work=$4
inputs=$5
root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${SIMULATOR:-four-state}
limit=${TIME_LIMIT:-120}
pipelines=${PIPELINES:-3}

# Each configuration runs at its own clock and rate goal, which the top-level bench needs.
defines=("+define+SRU_PIPELINES=$pipelines")
if [ "$pipelines" = 2 ]; then
  period=${PERIOD_NS:-0.962}
  defines+=("+define+SRU_WINDOW_GOAL=4224")
else
  period=${PERIOD_NS:-0.8417}
  defines+=("+define+SRU_WINDOW_GOAL=2112")
fi
mkdir -p "$work"
work=$(realpath "$work")
inputs=$(realpath "$inputs")
design=$(realpath "$design")
cd "$root"

# verdict and a short reason, one line
verdict() {
  echo "$1,$2" > "$work/verdict"
  echo "unit_mutant: $name $1 ($2)"
}

# RTL with the design in place of the unit, the macro models and the unit's port trace
rtl=("$root/rtl/sru_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    sru_pkg.sv | "$unit.sv") ;;
    *) rtl+=("$file") ;;
  esac
done
rtl+=("$design")
models=("$root/tb/unit/cell_models.sv" "$root/tb/macros/fakeram_256x64.sv" "$root/tb/macros/fakeram_256x128.sv"
        "$root/tb/macros/fakeregfile_64x64.sv")
case $unit in
  candidate_test) trace=candidate_trace ;;
  window_sequencer) trace=sequencer_trace ;;
  spectrum_buffer) trace=spectrum_trace ;;
  *)
    verdict broken "no bench for unit $unit"
    exit 0
    ;;
esac

# Runs of the unit benches: the candidate test and fusion bench for each case file, or the
# sequencer or spectrum buffer bench, with and without resets in mid-run, and the top-level smoke
# runs. Each entry is bench, run name, seed and plusargs.
runs=()
case $unit in
  candidate_test)
    for cases in "$inputs"/cases_*.hex; do
      seed=${cases##*_}
      seed=${seed%.hex}
      runs+=("fusion_tb|unit_seed_$seed|$seed|+cases=$cases")
    done
    ;;
  window_sequencer)
    runs+=("sequencer_tb|unit_sequencer_1|1|+windows=24" "sequencer_tb|unit_sequencer_2|2|+windows=24 +long_stalls=1"
           "sequencer_tb|unit_sequencer_3|3|+windows=40 +long_stalls=1"
           "sequencer_tb|unit_sequencer_4|4|+windows=16 +write_stalls=1"
           "sequencer_tb|unit_sequencer_5|5|+windows=64 +resets=1"
           "sequencer_tb|unit_sequencer_6|6|+windows=64 +resets=1 +long_stalls=1"
           "sequencer_tb|unit_sequencer_7|7|+windows=40 +aligned=1")
    ;;
  spectrum_buffer)
    runs+=("spectrum_tb|unit_spectrum_1|1|+windows=32" "spectrum_tb|unit_spectrum_2|2|+windows=48 +stalls=1"
           "spectrum_tb|unit_spectrum_3|3|+windows=96 +resets=1"
           "spectrum_tb|unit_spectrum_4|4|+windows=96 +resets=1 +stalls=1")
    ;;
esac
if [ "$unit" != candidate_test ]; then
  runs+=("control_top_tb|unit_smoke|1|" "control_top_tb|unit_six_windows|1|+windows=6"
         "control_top_tb|unit_core_reset|1|+reset=core" "control_top_tb|unit_fabric_reset|1|+reset=fabric")
fi

# The twelve runs of the top-level testbench at the clock of the configuration. The latency run
# holds a bench without the rate goal define to 2,112 cycles a window, which two pipelines cannot
# meet, so it is left out for them with such a bench.
tests=(workload latency backpressure errors config split4k motion limits reset_core reset_fabric reset_both)
if [ "$pipelines" = 2 ] && ! grep -q SRU_WINDOW_GOAL "$root/tb/tuxford_sru_tb.sv"; then
  tests=(workload backpressure errors config split4k motion limits reset_core reset_fabric reset_both)
fi
for test in "${tests[@]}"; do
  runs+=("tuxford_sru_tb|top_$test|1|+test=$test +period_ns=$period")
done
runs+=("tuxford_sru_tb|top_seeds|2|+test=seeds +seed=2 +period_ns=$period")

# sources of each bench
bench_sources() {
  case $1 in
    fusion_tb)
      echo "$root/rtl/sru_pkg.sv ${models[*]:0:2} $root/rtl/clock_gate.sv $root/rtl/tile_ram.sv $design" \
        "$root/rtl/fusion.sv $root/tb/unit/fusion_tb.sv $root/tb/unit/$trace.sv"
      ;;
    sequencer_tb)
      echo "$root/rtl/sru_pkg.sv ${models[0]} $root/rtl/clock_gate.sv $design $root/tb/unit/sequencer_tb.sv" \
        "$root/tb/unit/$trace.sv"
      ;;
    spectrum_tb)
      echo "$root/rtl/sru_pkg.sv ${models[0]} ${models[2]} $root/rtl/clock_gate.sv $root/rtl/transpose_ram.sv" \
        "$design $root/tb/unit/spectrum_tb.sv $root/tb/unit/$trace.sv"
      ;;
    control_top_tb)
      echo "${rtl[*]} ${models[*]} $root/tb/unit/control_top_tb.sv $root/tb/unit/$trace.sv"
      ;;
    tuxford_sru_tb)
      echo "${rtl[*]} ${models[*]} $root/tb/axi_memory.sv $root/tb/descriptor_driver.sv" \
        "$root/tb/axi_protocol_checks.sv $root/tb/tuxford_sru_tb.sv $root/tb/unit/$trace.sv"
      ;;
  esac
}

# pass line of each bench
passed() {
  case $1 in
    fusion_tb) grep -q "^PASS" "$2" ;;
    sequencer_tb) grep -q "^sequencer_tb: PASS" "$2" ;;
    spectrum_tb) grep -q "^spectrum_tb: PASS" "$2" && grep -q "^ram_read_check: spectrum RAM: [1-9][0-9]* takes, 0 without" "$2" ;;
    control_top_tb) grep -q "^TEST PASS" "$2" && ! grep -q "^TEST FAIL" "$2" ;;
    tuxford_sru_tb) grep -q "^BENCH PASS" "$2" && ! grep -q "BENCH FAIL" "$2" ;;
  esac
}

# first line that shows why a bench failed
first_failure() {
  grep -m 1 -E "^ERROR|^FAIL|BENCH FAIL|sequencer_tb: cycle [0-9]+: |FAIL|ERROR|Error|error" "$2" | sed 's/,/;/g' | cut -c1-200
}

# Run every entry with a time limit outside the bench; the first failure kills.
for entry in "${runs[@]}"; do
  IFS='|' read -r top run seed arguments <<< "$entry"
  read -r -a plusargs <<< "$arguments"
  plusargs+=("+$trace=$work/$run.trace")
  read -r -a sources <<< "${defines[*]} $(bench_sources "$top")"
  log=$work/$run.log
  case $simulator in
    four-state)
      SEED=$seed THREADS=1 timeout "$limit" tools/simulate.sh rtl "$top" "${sources[@]}" "${plusargs[@]}" \
        > "$log" 2>&1
      status=$?
      ;;
    verilator)
      if [ ! -x "$work/$top/V$top" ]; then
        if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style \
            --output-split-cfuncs 0 --top-module "$top" --Mdir "$work/$top" "${sources[@]}" \
            > "$work/$top.build.log" 2>&1; then
          verdict broken "$top did not build"
          exit 0
        fi
      fi
      timeout "$limit" "$work/$top/V$top" "+verilator+seed+$seed" "${plusargs[@]}" > "$log" 2>&1
      status=$?
      ;;
    *)
      verdict broken "unknown simulator $simulator"
      exit 0
      ;;
  esac
  if [ "$status" -eq 124 ]; then
    verdict killed "$run: timed out after $limit s"
    exit 0
  elif [ ! -s "$work/$run.trace" ]; then
    verdict broken "$run: exit $status before the bench started: $(first_failure "$top" "$log")"
    exit 0
  elif [ "$status" -ne 0 ] || ! passed "$top" "$log"; then
    verdict killed "$run: exit $status: $(first_failure "$top" "$log")"
    exit 0
  fi
done

# The port trace of the unit must equal that of the unmutated design in every run.
if [ -d "$inputs/traces" ]; then
  for entry in "${runs[@]}"; do
    IFS='|' read -r top run seed arguments <<< "$entry"
    if ! cmp -s "$work/$run.trace" "$inputs/traces/$run.trace"; then
      line=$(diff "$inputs/traces/$run.trace" "$work/$run.trace" | grep -m 1 '^[<>]' | cut -d' ' -f2)
      verdict killed "$run: port trace differs from the unmutated design at cycle ${line:-?}"
      exit 0
    fi
  done
fi

verdict survived "benches passed"
