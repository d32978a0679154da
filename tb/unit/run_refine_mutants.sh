#!/usr/bin/env bash
# Mutation test of the quarter-pel refinement
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/refine_mutants}
seed=${SEED:-1}
jobs=${JOBS:-4}
count=${MUTANTS:-300}
cd "$root"
rm -rf "$build"
mkdir -p "$build/mutants"
started=$(date +%s)

# make the reference vectors
echo "run_refine_mutants: vectors with seed $seed in $build/vectors"
read -r -a options <<< "${REFERENCE_OPTIONS:-}"
python3 tb/unit/refine_reference.py --seed "$seed" "${options[@]}" --out "$build/vectors" > "$build/vectors.log"
tail -n 1 "$build/vectors.log"

# list the mutants of peak_refine
read_design="read_verilog -sv rtl/peak_refine.sv; read_verilog -sv -lib rtl/clock_gate.sv; prep -top peak_refine"
echo "run_refine_mutants: listing $count mutants"
yosys -q -l "$build/list.log" -p "$read_design; write_verilog -noattr $build/mutants/original.v;
  mutate -list $count -seed $seed -o $build/mutants.txt"
grep -E "Raw database|Covered|Reduced" "$build/list.log" | sed 's/^/run_refine_mutants: /'

# write each mutant as Verilog
script=$build/mutants.ys
echo "$read_design" > "$script"
echo "design -save original" >> "$script"
number=0
while read -r line; do
  number=$((number + 1))
  printf '%s\nwrite_verilog -noattr %s/mutants/m%03d.v\ndesign -load original\n' "$line" "$build" "$number" >> "$script"
done < "$build/mutants.txt"
yosys -q -l "$build/mutants.log" -s "$script"
echo "run_refine_mutants: $number mutants written to $build/mutants"

# the unmutated netlist must pass
echo "run_refine_mutants: running the unmutated netlist in the ${SIMULATOR:-four-state} simulator"
tb/unit/refine_mutant.sh original "$build/mutants/original.v" "$build/original" "$build/vectors"
if [ "$(cut -d, -f1 "$build/original/verdict")" != survived ]; then
  echo "run_refine_mutants: FAIL, the unmutated design fails the bench (see $build/original/sim.log)"
  exit 1
fi

# a watchdog far too short must stop the same run
echo "run_refine_mutants: running it again with a watchdog of 10 ns, which must expire"
tb/unit/refine_mutant.sh watchdog "$build/mutants/original.v" "$build/watchdog" "$build/vectors" +watchdog_ns=10
if [ "$(cat "$build/watchdog/verdict")" != "killed,watchdog expired" ]; then
  echo "run_refine_mutants: FAIL, the watchdog did not stop the run (see $build/watchdog/sim.log)"
  exit 1
fi

# run the mutants in parallel
echo "run_refine_mutants: running $number mutants, $jobs at a time"
seq -f "m%03g" 1 "$number" | xargs -P "$jobs" -I{} \
  tb/unit/refine_mutant.sh {} "$build/mutants/{}.v" "$build/{}" "$build/vectors"

# try to prove the survivors equivalent to the original
for work in "$build"/m[0-9]*/; do
  name=$(basename "$work")
  if [ "$(cut -d, -f1 "$work/verdict")" = survived ]; then
    echo "run_refine_mutants: $name survived, trying an equivalence proof"
    if tb/unit/refine_equivalence.sh "$build/mutants/original.v" "$build/mutants/$name.v" "$work/proof.log"; then
      echo "equivalent,no effect at the ports (proof in $name/proof.log)" > "$work/verdict"
    else
      echo "run_refine_mutants: $name not proven equivalent"
    fi
  fi
done

# collect the verdicts
csv=$build/mutants.csv
echo "mutant,mode,cell,port,portbit,ctrlbit,wire,wirebit,source,verdict,reason" > "$csv"
number=0
while read -r line; do
  number=$((number + 1))
  name=$(printf 'm%03d' "$number")
  fields=""
  for option in mode cell port portbit ctrlbit wire wirebit; do
    fields="$fields,$(sed -n "s/.* -$option \([^ ]*\).*/\1/p" <<< "$line")"
  done
  source=$(grep -o -- "-src [^ ]*" <<< "$line" | cut -d' ' -f2 | paste -sd';')
  verdict=$(cat "$build/$name/verdict" 2> /dev/null || echo "broken,no verdict")
  echo "$name$fields,$source,$verdict" >> "$csv"
done < "$build/mutants.txt"

killed=$(grep -c ",killed," "$csv" || true)
equivalent=$(grep -c ",equivalent," "$csv" || true)
survived=$(grep -c ",survived," "$csv" || true)
broken=$(grep -c ",broken," "$csv" || true)
grep -E ",(survived|broken|equivalent)," "$csv" | sed 's/^/run_refine_mutants: /' || true
echo "run_refine_mutants: verdicts in $csv, $(( $(date +%s) - started )) s"
echo "$number mutants: $killed killed, $equivalent equivalent, $survived survived, $broken broken"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$number" -gt 0 ]
