#!/usr/bin/env bash
# Run the fft_pipeline unit testbench in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
pipelines="${1:-${PIPELINES:-3}}"
scratch="${FFT_SCRATCH:-$root/build/unit/fft}"
build="$scratch/obj_fft_pipeline_tb"
case "$pipelines" in
  2 | 3) ;;
  *)
    echo "usage: run_fft.sh [2|3], or PIPELINES=2|3"
    exit 2
    ;;
esac
mkdir -p "$scratch"

# write the expected vectors
echo "run_fft: reference vectors"
python3 "$root/tb/unit/fft_reference.py" "$scratch/vectors" --seed "${FFT_SEED:-1}"

# build the testbench
echo "run_fft: building with $pipelines pipelines in $build"
cd "$root"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 "+define+SRU_PIPELINES=$pipelines" \
  -Wno-fatal -Werror-USERERROR -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module fft_pipeline_tb --Mdir "$build" -o fft_pipeline_tb \
  rtl/sru_pkg.sv rtl/clock_gate.sv rtl/transpose_ram.sv \
  rtl/fft_twiddle.sv rtl/complex_multiplier.sv rtl/fft_octant_multiplier.sv \
  rtl/fft_butterfly.sv rtl/fft_dif_stage.sv rtl/fft_dit_stage.sv rtl/fft_pipeline.sv \
  tb/macros/fakeram_256x128.sv tb/unit/cell_models.sv tb/unit/fft_pipeline_tb.sv \
  > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# run from a random start state
echo "run_fft: simulating"
"$build/fft_pipeline_tb" +verilator+rand+reset+2 +verilator+seed+"${FFT_SEED:-1}" +vectors="$scratch/vectors" \
  | tee "$scratch/sim.log"

# each read check must have seen the column reads
for direction in forward inverse; do
  if ! grep -q "^ram_read_check: $direction transpose RAM: [1-9][0-9]* takes, 0 without" "$scratch/sim.log"; then
    echo "run_fft: FAIL, the read check of the $direction transpose RAM did not report"
    exit 1
  fi
done

# The read checks must fail on a copy whose column input takes each word three cycles after its read.
echo "run_fft: pipeline with the column input one cycle late, which both read checks must catch"
sed 's/localparam int RAM_READ_LATENCY = 2;/localparam int RAM_READ_LATENCY = 3;/' rtl/fft_pipeline.sv \
  > "$scratch/late_take.sv"
if cmp -s rtl/fft_pipeline.sv "$scratch/late_take.sv"; then
  echo "run_fft: FAIL, the late take no longer applies to rtl/fft_pipeline.sv"
  exit 1
fi
status=0
SEED=1 THREADS=4 tools/simulate.sh rtl fft_pipeline_tb "+define+SRU_PIPELINES=$pipelines" rtl/sru_pkg.sv rtl/clock_gate.sv rtl/transpose_ram.sv \
  rtl/fft_twiddle.sv rtl/complex_multiplier.sv rtl/fft_octant_multiplier.sv rtl/fft_butterfly.sv \
  rtl/fft_dif_stage.sv rtl/fft_dit_stage.sv "$scratch/late_take.sv" tb/macros/fakeram_256x128.sv \
  tb/unit/cell_models.sv tb/unit/fft_pipeline_tb.sv +vectors="$scratch/vectors" > "$scratch/late_take.log" 2>&1 \
  || status=$?
for direction in forward inverse; do
  if [ "$status" -eq 0 ] || ! grep -q "ram_read_check: $direction transpose RAM: read result taken" \
      "$scratch/late_take.log"; then
    echo "run_fft: FAIL, the read check of the $direction transpose RAM passes the late take (exit $status)," \
      "log in $scratch/late_take.log"
    exit 1
  fi
  echo "run_fft: $(grep -m 1 "ram_read_check: $direction transpose RAM: read result taken" "$scratch/late_take.log")"
done
