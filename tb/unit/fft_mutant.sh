#!/usr/bin/env bash
# One twiddle multiplier design in the FFT unit test
set -uo pipefail

name=$1
module=$2
read -r -a designs <<< "$3"
work=$4
vectors=$5
shift 5
root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${SIMULATOR:-four-state}
limit=${TIME_LIMIT:-120}
cd "$root"
mkdir -p "$work"

# verdict and a short reason, one line
verdict() {
  echo "$1,$2" > "$work/verdict"
  echo "fft_mutant: $module $name $1 ($2)"
}

# the pipeline's sources with the design files in place of the module's own file
sources=()
for file in rtl/sru_pkg.sv rtl/clock_gate.sv rtl/transpose_ram.sv rtl/fft_twiddle.sv rtl/complex_multiplier.sv \
    rtl/fft_octant_multiplier.sv rtl/fft_butterfly.sv rtl/fft_dif_stage.sv rtl/fft_dit_stage.sv rtl/fft_pipeline.sv; do
  if [ "$file" = "rtl/$module.sv" ]; then
    sources+=("${designs[@]}")
  else
    sources+=("$file")
  fi
done
sources+=(tb/macros/fakeram_256x128.sv tb/unit/cell_models.sv tb/unit/fft_pipeline_tb.sv)

# run the bench with its cycle watchdog inside and a time limit outside
case $simulator in
  four-state)
    THREADS=1 timeout "$limit" tools/simulate.sh rtl fft_pipeline_tb "${sources[@]}" "+vectors=$vectors" "$@" \
      > "$work/sim.log" 2>&1
    status=$?
    ;;
  verilator)
    if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 1 -Wno-fatal -Werror-USERERROR \
        -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module fft_pipeline_tb --Mdir "$work/obj" -o fft_pipeline_tb \
        "${sources[@]}" > "$work/build.log" 2>&1; then
      verdict broken "the bench did not build"
      exit 0
    fi
    timeout "$limit" "$work/obj/fft_pipeline_tb" +verilator+rand+reset+2 "+vectors=$vectors" "$@" \
      > "$work/sim.log" 2>&1
    status=$?
    ;;
  *)
    verdict broken "unknown simulator $simulator"
    exit 0
    ;;
esac

# killed on any failure of the bench, survived only on its pass line
first=$(grep -m 1 "^fft_pipeline_tb: ERROR" "$work/sim.log" | sed 's/^fft_pipeline_tb: ERROR //; s/,/;/g')
if [ "$status" -eq 124 ]; then
  verdict killed "timed out after $limit s"
elif [ "$status" -eq 0 ] && [ -z "$first" ] && grep -q "^PASS$" "$work/sim.log"; then
  verdict survived "bench passed"
elif [ -n "$first" ]; then
  verdict killed "$first"
elif grep -q "^fft_pipeline_tb: reading vectors" "$work/sim.log"; then
  verdict killed "exit $status: $(grep -m 1 -i "error\|fatal\|assert" "$work/sim.log" | sed 's/,/;/g')"
else
  verdict broken "exit $status before the bench started: $(grep -m 1 -i "error" "$work/sim.log" | sed 's/,/;/g')"
fi
