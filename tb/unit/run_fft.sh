#!/usr/bin/env bash
# Run the fft_pipeline unit testbench in Verilator
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
scratch="${FFT_SCRATCH:-$root/build/unit/fft}"
build="$scratch/obj_fft_pipeline_tb"
mkdir -p "$scratch"

# write the expected vectors
echo "run_fft: reference vectors"
python3 "$root/tb/unit/fft_reference.py" "$scratch/vectors" --seed "${FFT_SEED:-1}"

# build the testbench
echo "run_fft: building in $build"
cd "$root"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Werror-USERERROR -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module fft_pipeline_tb --Mdir "$build" -o fft_pipeline_tb \
  rtl/sru_pkg.sv rtl/clock_gate.sv rtl/transpose_ram.sv \
  rtl/fft_twiddle.sv rtl/complex_multiplier.sv rtl/fft_octant_multiplier.sv \
  rtl/fft_butterfly.sv rtl/fft_dif_stage.sv rtl/fft_dit_stage.sv rtl/fft_pipeline.sv \
  tb/macros/fakeram_256x128.sv tb/unit/cell_models.sv tb/unit/fft_pipeline_tb.sv \
  > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# run from a random start state
echo "run_fft: simulating"
"$build/fft_pipeline_tb" +verilator+rand+reset+2 +verilator+seed+"${FFT_SEED:-1}" +vectors="$scratch/vectors"
