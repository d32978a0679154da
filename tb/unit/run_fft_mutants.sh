#!/usr/bin/env bash
# Mutation test of the FFT twiddle multipliers
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/fft_mutants}
seed=${SEED:-1}
jobs=${JOBS:-4}
count=${MUTANTS:-100}
read -r -a units <<< "${UNITS:-complex_multiplier fft_octant_multiplier_forward fft_octant_multiplier_inverse}"
cd "$root"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
started=$(date +%s)

# make the reference vectors
echo "run_fft_mutants: vectors with seed $seed in $build/vectors"
python3 tb/unit/fft_reference.py "$build/vectors" --seed "$seed" > "$build/vectors.log"
tail -n 1 "$build/vectors.log"

# The octant multiplier is mutated once for each direction. A wrapper takes the place of its source and
# picks the netlist of the direction, so that one mutant runs beside the other direction's unmutated netlist.
octant_ports=".clk(clk), .octant(octant), .data(data), .product(product)"
cat > "$build/fft_octant_multiplier_wrapper.v" << END
module fft_octant_multiplier #(parameter bit INVERSE = 1'b0) (
  input clk, input [1:0] octant, input [23:0] data, output [23:0] product
);
  if (INVERSE) begin : g_inverse
    fft_octant_multiplier_inverse u_multiplier ($octant_ports);
  end else begin : g_forward
    fft_octant_multiplier_forward u_multiplier ($octant_ports);
  end
endmodule
END

# read one direction of a module from a source file
read_unit() {
  case $1 in
    complex_multiplier) echo "read_verilog -sv $2; prep -top complex_multiplier" ;;
    fft_octant_multiplier_forward | fft_octant_multiplier_inverse)
      inverse=0
      [ "$1" = fft_octant_multiplier_inverse ] && inverse=1
      echo "read_verilog -sv $2; chparam -set INVERSE $inverse fft_octant_multiplier;" \
        "prep -top fft_octant_multiplier; rename fft_octant_multiplier $1"
      ;;
    *) echo "run_fft_mutants: unknown unit $1" >&2; return 1 ;;
  esac
}

# the module whose source a unit replaces, and the files that replace it for one netlist
source_module() {
  case $1 in
    complex_multiplier) echo complex_multiplier ;;
    *) echo fft_octant_multiplier ;;
  esac
}

design_files() {
  case $1 in
    complex_multiplier) echo "$2" ;;
    fft_octant_multiplier_forward) echo "$build/fft_octant_multiplier_wrapper.v $2 $build/partners/fft_octant_multiplier_inverse.v" ;;
    fft_octant_multiplier_inverse) echo "$build/fft_octant_multiplier_wrapper.v $2 $build/partners/fft_octant_multiplier_forward.v" ;;
  esac
}

# write the unmutated netlist of each octant direction
mkdir -p "$build/partners"
for unit in fft_octant_multiplier_forward fft_octant_multiplier_inverse; do
  yosys -q -p "$(read_unit "$unit" rtl/fft_octant_multiplier.sv); write_verilog -noattr $build/partners/$unit.v"
done

# run one mutant of the current unit
run_mutant() {
  tb/unit/fft_mutant.sh "$1" "$module" "$(design_files "$unit" "$work/mutants/$1.v")" "$work/$1" "$build/vectors"
}
export -f run_mutant design_files

csv=$build/mutants.csv
echo "unit,mutant,mode,cell,port,portbit,ctrlbit,wire,wirebit,source,verdict,reason" > "$csv"

for unit in "${units[@]}"; do
  work=$build/$unit
  module=$(source_module "$unit")
  mkdir -p "$work/mutants"

  # list the mutants of the unit
  read_design=$(read_unit "$unit" "rtl/$module.sv")
  echo "run_fft_mutants: listing $count mutants of $unit"
  yosys -q -l "$work/list.log" -p "$read_design; write_verilog -noattr $work/mutants/original.v;
    mutate -list $count -seed $seed -o $work/mutants.txt"
  grep -E "Raw database|Covered|Reduced" "$work/list.log" | sed "s/^/run_fft_mutants: $unit: /"

  # write each mutant as Verilog
  script=$work/mutants.ys
  echo "$read_design" > "$script"
  echo "design -save original" >> "$script"
  number=0
  while read -r line; do
    number=$((number + 1))
    printf '%s\nwrite_verilog -noattr %s/mutants/m%03d.v\ndesign -load original\n' "$line" "$work" "$number" >> "$script"
  done < "$work/mutants.txt"
  yosys -q -l "$work/mutants.log" -s "$script"
  echo "run_fft_mutants: $number mutants of $unit written to $work/mutants"

  # the unmutated netlist must pass
  echo "run_fft_mutants: running the unmutated $unit in the ${SIMULATOR:-four-state} simulator"
  tb/unit/fft_mutant.sh original "$module" "$(design_files "$unit" "$work/mutants/original.v")" \
    "$work/original" "$build/vectors"
  if [ "$(cut -d, -f1 "$work/original/verdict")" != survived ]; then
    echo "run_fft_mutants: FAIL, the unmutated $unit fails the bench (see $work/original/sim.log)"
    exit 1
  fi

  # The same unit with the real and imaginary outputs swapped must fail both the bench and the proof.
  sed 's/product <= {\([a-z_]*\)\[21:10\], \([a-z_]*\)\[21:10\]}/product <= {\2[21:10], \1[21:10]}/' \
    "rtl/$module.sv" > "$work/swapped.sv"
  if cmp -s "$work/swapped.sv" "rtl/$module.sv"; then
    echo "run_fft_mutants: FAIL, no product assignment to swap in rtl/$module.sv"
    exit 1
  fi
  yosys -q -p "$(read_unit "$unit" "$work/swapped.sv"); write_verilog -noattr $work/mutants/swapped.v"
  echo "run_fft_mutants: running $unit with its output parts swapped, which must fail"
  tb/unit/fft_mutant.sh swapped "$module" "$(design_files "$unit" "$work/mutants/swapped.v")" \
    "$work/swapped" "$build/vectors"
  if [ "$(cut -d, -f1 "$work/swapped/verdict")" != killed ]; then
    echo "run_fft_mutants: FAIL, the bench passes the swapped $unit (see $work/swapped/sim.log)"
    exit 1
  fi
  echo "run_fft_mutants: proving the unmutated $unit equal to itself, which must pass"
  if ! tb/unit/fft_equivalence.sh "$work/mutants/original.v" "$work/mutants/original.v" "$unit" "$work/proof_self.log"; then
    echo "run_fft_mutants: FAIL, the proof does not accept the unmutated $unit (see $work/proof_self.log)"
    exit 1
  fi
  echo "run_fft_mutants: proving the swapped $unit equal to it, which must fail"
  if tb/unit/fft_equivalence.sh "$work/mutants/original.v" "$work/mutants/swapped.v" "$unit" "$work/proof_swapped.log"; then
    echo "run_fft_mutants: FAIL, the proof accepts the swapped $unit (see $work/proof_swapped.log)"
    exit 1
  fi

  # run the mutants in parallel
  echo "run_fft_mutants: running $number mutants of $unit, $jobs at a time"
  export unit module work build
  seq -f "m%03g" 1 "$number" | xargs -P "$jobs" -I{} bash -c 'run_mutant {}'

  # try to prove the survivors equivalent to the original
  for mutant in "$work"/m[0-9]*/; do
    name=$(basename "$mutant")
    if [ "$(cut -d, -f1 "$mutant/verdict")" = survived ]; then
      echo "run_fft_mutants: $unit $name survived, trying an equivalence proof"
      if tb/unit/fft_equivalence.sh "$work/mutants/original.v" "$work/mutants/$name.v" "$unit" "$mutant/proof.log"; then
        echo "equivalent,no effect at the ports (proof in $unit/$name/proof.log)" > "$mutant/verdict"
      else
        echo "run_fft_mutants: $unit $name not proven equivalent"
      fi
    fi
  done

  # collect the verdicts
  number=0
  while read -r line; do
    number=$((number + 1))
    name=$(printf 'm%03d' "$number")
    fields=""
    for option in mode cell port portbit ctrlbit wire wirebit; do
      fields="$fields,$(sed -n "s/.* -$option \([^ ]*\).*/\1/p" <<< "$line")"
    done
    source=$(grep -o -- "-src [^ ]*" <<< "$line" | cut -d' ' -f2 | paste -sd';')
    verdict=$(cat "$work/$name/verdict" 2> /dev/null || echo "broken,no verdict")
    echo "$unit,$name$fields,$source,$verdict" >> "$csv"
  done < "$work/mutants.txt"
done

# sum up by unit
grep -E ",(survived|broken|equivalent)," "$csv" | sed 's/^/run_fft_mutants: /' || true
echo "run_fft_mutants: verdicts in $csv, $(( $(date +%s) - started )) s"
for unit in "${units[@]}"; do
  echo "run_fft_mutants: $unit: $(grep -c "^$unit,.*,killed," "$csv" || true) killed," \
    "$(grep -c "^$unit,.*,equivalent," "$csv" || true) equivalent," \
    "$(grep -c "^$unit,.*,survived," "$csv" || true) survived," \
    "$(grep -c "^$unit,.*,broken," "$csv" || true) broken"
done
total=$(( $(wc -l < "$csv") - 1 ))
killed=$(grep -c ",killed," "$csv" || true)
equivalent=$(grep -c ",equivalent," "$csv" || true)
survived=$(grep -c ",survived," "$csv" || true)
broken=$(grep -c ",broken," "$csv" || true)
echo "$total mutants: $killed killed, $equivalent equivalent, $survived survived, $broken broken"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$total" -gt 0 ]
