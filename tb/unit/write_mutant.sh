#!/usr/bin/env bash
# One write master design in the unit test
set -uo pipefail

name=$1
design=$2
work=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)
project=${PROJECT_DIR:-$PWD}
simulator=${SIMULATOR:-four-state}
limit=${TIME_LIMIT:-60}
mkdir -p "$work"

# verdict and a short reason, one line
verdict() {
  echo "$1,$2" > "$work/verdict"
  echo "write_mutant: $name $1 ($2)"
}

# run the bench with a watchdog inside it and a time limit outside it
sources=("$root/rtl/clock_gate.sv" "$root/tb/unit/cell_models.sv" "$design" "$root/tb/unit/write_master_tb.sv")
case $simulator in
  four-state)
    if [ ! -x "$project/tools/simulate.sh" ]; then
      verdict broken "no tools/simulate.sh in $project; run from the project root or set PROJECT_DIR"
      exit 0
    fi
    THREADS=1 timeout "$limit" "$project/tools/simulate.sh" rtl write_master_tb "${sources[@]}" "$@" \
      > "$work/sim.log" 2>&1
    status=$?
    ;;
  verilator)
    if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-DECLFILENAME --top-module write_master_tb \
        --Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
      verdict broken "the bench did not build"
      exit 0
    fi
    timeout "$limit" "$work/obj/Vwrite_master_tb" "$@" > "$work/sim.log" 2>&1
    status=$?
    ;;
  *)
    verdict broken "unknown simulator $simulator"
    exit 0
    ;;
esac

# killed on any failure of the bench, survived only on its pass line
first=$(grep -m 1 "^write_master_tb: cycle" "$work/sim.log" | sed 's/^write_master_tb: //; s/,/;/g')
if [ "$status" -eq 124 ]; then
  verdict killed "timed out after $limit s"
elif grep -q "watchdog expired" "$work/sim.log"; then
  verdict killed "watchdog expired"
elif [ "$status" -eq 0 ] && grep -q "^write_master_tb: PASS" "$work/sim.log"; then
  verdict survived "bench passed"
elif [ -n "$first" ]; then
  verdict killed "$first"
elif grep -q "^write_master_tb: seed" "$work/sim.log"; then
  verdict killed "exit $status: $(grep -m 1 -i "never exercised\|error\|fatal" "$work/sim.log" | sed 's/,/;/g')"
else
  verdict broken "exit $status before the bench started: $(grep -m 1 -i "error" "$work/sim.log" | sed 's/,/;/g')"
fi
