#!/usr/bin/env bash
# Mutation test of the candidate test, the window sequencer or the spectrum buffer
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${1:-}
case $unit in
  candidate_test | window_sequencer) pipelines=${PIPELINES:-3} ;;
  spectrum_buffer) pipelines=${PIPELINES:-2} ;;
  *)
    echo "usage: [PIPELINES=2|3] run_unit_mutants.sh candidate_test|window_sequencer|spectrum_buffer"
    exit 2
    ;;
esac
case $unit:$pipelines in
  spectrum_buffer:2 | candidate_test:[23] | window_sequencer:[23]) ;;
  *)
    echo "run_unit_mutants: no $unit with PIPELINES=$pipelines"
    exit 2
    ;;
esac
export PIPELINES=$pipelines
build=${BUILD_DIR:-$root/build/unit/mutants_${unit}_$pipelines}
seed=${SEED:-1}
jobs=${JOBS:-4}
count=${MUTANTS:-100}
rm -rf "$build"
mkdir -p "$build/mutants" "$build/inputs"
build=$(cd "$build" && pwd)
cd "$root"
started=$(date +%s)
tag="run_unit_mutants: $unit, $pipelines pipelines:"

# make the bench inputs, one case file for each seed
if [ "$unit" = candidate_test ]; then
  for case_seed in ${CASE_SEEDS:-$(seq 1 16)}; do
    echo "$tag ${CASES:-64} cases with seed $case_seed in $build/inputs"
    python3 tb/unit/fusion_reference.py --cases "${CASES:-64}" --seed "$case_seed" \
      --out "$build/inputs/cases_$case_seed.hex" > "$build/inputs/reference_$case_seed.log"
  done
fi

# List the mutants of the unit. Writing Verilog maps some cells first, so the list is taken before
# that, as each mutant is made.
slang="-D SRU_PIPELINES=$pipelines rtl/clock_gate.sv tb/unit/cell_models.sv --top $unit --blackboxed-module clock_gate"
# The spectrum buffer's stream assertions are taken out, so that a bench check is what kills a mutant and
# the proof meets no formal cells.
read_design="read_slang rtl/sru_pkg.sv rtl/$unit.sv $slang; chformal -remove; prep -top $unit"
echo "$tag listing $count mutants of $root/rtl/$unit.sv"
yosys -q -l "$build/list.log" -p "$read_design; mutate -list $count -seed $seed -o $build/mutants.txt;
  write_verilog -noattr $build/mutants/original.v"
grep -E "Raw database|Covered|Reduced" "$build/list.log" | sed "s/^/$tag /"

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
echo "$tag $number mutants written to $build/mutants"

# Copies that must fail: the tag pipeline one stage longer than the data, or the peak set of the
# next slot handed to the candidate test. The sequencer's reset runs must also fail a copy whose
# slot states ignore a reset while write_done_toggle is high, which no run from power-up can see,
# and with two pipelines the sequencer's runs a copy that requests the second pass one phase early.
# The spectrum buffer's runs must fail a copy that reads each word once for its four lanes, and its
# reset runs one whose replay count ignores a reset while in_data[0] is high.
bad_names=(bad)
case $unit in
  candidate_test)
    bad_changes=('s/TILE_READ_LATENCY + 2;/TILE_READ_LATENCY + 3;/')
    bad_reasons=("a tag pipeline one stage longer than its data")
    bad_runs=("")
    ;;
  window_sequencer)
    bad_names+=(bad_reset)
    bad_changes=('s/<= peak_\(valid\|x\|y\)\[test_slot\];/<= peak_\1[test_slot + 2'"'"'d1];/'
                 '/step the slot states/,/if (rst) begin/s/if (rst) begin/if (rst \&\& !write_done_toggle) begin/')
    bad_reasons=("the peak set of the next slot" "slot states that ignore a reset while write_done_toggle is high")
    bad_runs=("" "unit_sequencer_[56]")
    if [ "$pipelines" = 2 ]; then
      bad_names+=(bad_second)
      bad_changes+=('s/PASS_THRESHOLD = PASS_PERIOD - 20;/PASS_THRESHOLD = PASS_PERIOD - 52;/')
      bad_reasons+=("a second pass requested one phase early")
      bad_runs+=("unit_sequencer_[0-9]")
    fi
    ;;
  spectrum_buffer)
    bad_names+=(bad_reset)
    bad_changes=('s/ram_enable <= write_next | read_next;/ram_enable <= write_next | (read_next \&\& read_offset[1:0] == 2'"'"'d0);/'
                 '/count the cycles from the first/,/if (rst) begin/s/if (rst) begin/if (rst \&\& !in_data[0]) begin/')
    bad_reasons=("one read of each word for its four lanes" "a replay count that ignores a reset while in_data[0] is high")
    bad_runs=("unit_spectrum_[0-9]" "unit_spectrum_[34]")
    ;;
esac
for index in "${!bad_names[@]}"; do
  bad=${bad_names[$index]}
  sed "${bad_changes[$index]}" "rtl/$unit.sv" > "$build/mutants/$bad.sv"
  if cmp -s "rtl/$unit.sv" "$build/mutants/$bad.sv"; then
    echo "$tag FAIL, the damaged copy $bad equals the RTL, so its change no longer applies"
    exit 1
  fi
  yosys -q -p "read_slang rtl/sru_pkg.sv $build/mutants/$bad.sv $slang; chformal -remove; prep -top $unit;
    write_verilog -noattr $build/mutants/$bad.v"
done

# The unmutated netlist must pass. Its port traces are the reference of every later run, so a
# second run must give the same traces.
echo "$tag running the unmutated netlist in the ${SIMULATOR:-four-state} simulator"
tb/unit/unit_mutant.sh original "$unit" "$build/mutants/original.v" "$build/original" "$build/inputs"
if [ "$(cut -d, -f1 "$build/original/verdict")" != survived ]; then
  echo "$tag FAIL, the unmutated design fails the bench (see $build/original)"
  exit 1
fi
mkdir -p "$build/inputs/traces"
cp "$build"/original/*.trace "$build/inputs/traces/"
echo "$tag $(cat "$build"/inputs/traces/*.trace | wc -l) trace lines from the unmutated design"
echo "$tag running it again, which must give the same traces"
tb/unit/unit_mutant.sh again "$unit" "$build/mutants/original.v" "$build/again" "$build/inputs"
if [ "$(cut -d, -f1 "$build/again/verdict")" != survived ]; then
  echo "$tag FAIL, a second run of the unmutated design differs (see $build/again)"
  exit 1
fi

# The damaged copies must fail the bench, the reset copy in the checks of a reset run.
for index in "${!bad_names[@]}"; do
  bad=${bad_names[$index]}
  echo "$tag running a copy with ${bad_reasons[$index]}, which must fail"
  tb/unit/unit_mutant.sh "$bad" "$unit" "$build/mutants/$bad.v" "$build/$bad" "$build/inputs"
  if [ "$(cut -d, -f1 "$build/$bad/verdict")" != killed ]; then
    echo "$tag FAIL, the bench passes the damaged copy $bad (see $build/$bad)"
    exit 1
  fi
  if [ -n "${bad_runs[$index]}" ] && ! grep -Eq "^killed,${bad_runs[$index]}: exit" "$build/$bad/verdict"; then
    echo "$tag FAIL, the checks of runs ${bad_runs[$index]} do not fail the damaged copy $bad (see $build/$bad)"
    exit 1
  fi
done

# the proof must accept the unmutated netlist
echo "$tag proving the unmutated netlist equal to itself, which must pass"
if ! tb/unit/unit_equivalence.sh "$unit" "$build/mutants/original.v" "$build/mutants/original.v" \
    "$build/proof_self.log"; then
  echo "$tag FAIL, the proof does not accept the unmutated netlist (see $build/proof_self.log)"
  exit 1
fi

# run the mutants in parallel
echo "$tag running $number mutants, $jobs at a time"
seq -f "m%03g" 1 "$number" | xargs -P "$jobs" -I{} \
  tb/unit/unit_mutant.sh {} "$unit" "$build/mutants/{}.v" "$build/{}" "$build/inputs"

# the proof must refuse the first mutant that the bench's own checks kill
refused=""
for work in "$build"/m[0-9]*/; do
  if grep -q "^killed," "$work/verdict" && ! grep -q "port trace differs" "$work/verdict"; then
    refused=$(basename "$work")
    break
  fi
done
if [ -z "$refused" ]; then
  echo "$tag FAIL, no mutant is killed by the bench, so the proof cannot be seen to fail"
  exit 1
fi
echo "$tag proving $refused equal to the unmutated netlist, which must fail"
if tb/unit/unit_equivalence.sh "$unit" "$build/mutants/original.v" "$build/mutants/$refused.v" \
    "$build/proof_$refused.log"; then
  echo "$tag FAIL, the proof accepts $refused, which the bench kills (see $build/proof_$refused.log)"
  exit 1
fi

# try to prove the survivors equivalent to the original
for work in "$build"/m[0-9]*/; do
  name=$(basename "$work")
  if [ "$(cut -d, -f1 "$work/verdict")" = survived ]; then
    echo "$tag $name survived, trying an equivalence proof"
    if tb/unit/unit_equivalence.sh "$unit" "$build/mutants/original.v" "$build/mutants/$name.v" "$work/proof.log"; then
      echo "equivalent,no effect at the ports (proof in $name/proof.log)" > "$work/verdict"
    else
      echo "$tag $name not proven equivalent"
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
by_unit=$(grep -c ",killed,unit_[^:]*: [^p]" "$csv" || true)
by_top=$(grep -c ",killed,top_[^:]*: [^p]" "$csv" || true)
traced=$(grep -c ",killed,.*port trace differs" "$csv" || true)
equivalent=$(grep -c ",equivalent," "$csv" || true)
survived=$(grep -c ",survived," "$csv" || true)
broken=$(grep -c ",broken," "$csv" || true)
grep -E ",(survived|broken|equivalent)," "$csv" | sed "s/^/$tag /" || true
echo "$tag verdicts in $csv, $(( $(date +%s) - started )) s"
echo "$unit: $number mutants: $killed killed ($by_unit by the unit bench, $by_top by the top-level testbench," \
  "$traced by the port trace alone), $equivalent equivalent, $survived survived, $broken broken"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$number" -gt 0 ]
