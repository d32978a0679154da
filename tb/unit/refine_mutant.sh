#!/usr/bin/env bash
# One peak_refine mutant in the refinement unit test
set -uo pipefail

name=$1
design=$2
work=$3
vectors=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${SIMULATOR:-four-state}
cd "$root"
mkdir -p "$work"

# verdict and a short reason, one line
verdict() {
  echo "$1,$2" > "$work/verdict"
  echo "refine_mutant: $name $1 ($2)"
}

# run the bench with a watchdog inside it and a time limit outside it
sources=(rtl/clock_gate.sv tb/unit/cell_models.sv "$design" tb/unit/refine_tb.sv)
case $simulator in
  four-state)
    THREADS=1 timeout 120 tools/simulate.sh rtl refine_tb "${sources[@]}" "+vectors=$vectors" "$@" \
      > "$work/sim.log" 2>&1
    status=$?
    ;;
  verilator)
    if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-DECLFILENAME --top-module refine_tb \
        --Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
      verdict broken "the bench did not build"
      exit 0
    fi
    timeout 120 "$work/obj/Vrefine_tb" "+vectors=$vectors" "$@" > "$work/sim.log" 2>&1
    status=$?
    ;;
  *)
    verdict broken "unknown simulator $simulator"
    exit 0
    ;;
esac

# killed on any failure of the bench, survived only on its pass line
first=$(grep -m 1 "^refine_tb: cycle" "$work/sim.log" | sed 's/^refine_tb: //; s/,/;/g')
if [ "$status" -eq 124 ]; then
  verdict killed "timed out after 120 s"
elif grep -q "watchdog expired" "$work/sim.log"; then
  verdict killed "watchdog expired"
elif [ "$status" -eq 0 ] && grep -q "^refine_tb: PASS" "$work/sim.log"; then
  verdict survived "bench passed"
elif [ -n "$first" ]; then
  verdict killed "$first"
elif grep -q "^refine_tb: reading vectors" "$work/sim.log"; then
  verdict killed "exit $status: $(grep -m 1 -i "error\|fatal" "$work/sim.log" | sed 's/,/;/g')"
else
  verdict broken "exit $status before the bench started: $(grep -m 1 -i "error" "$work/sim.log" | sed 's/,/;/g')"
fi
