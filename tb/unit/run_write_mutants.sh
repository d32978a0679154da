#!/usr/bin/env bash
# Mutation test of the write master
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
project=$(pwd)
export PROJECT_DIR=${PROJECT_DIR:-$project}
build=${BUILD_DIR:-$PROJECT_DIR/build/unit/write_mutants}
seed=${SEED:-1}
jobs=${JOBS:-4}
count=${MUTANTS:-400}
previous=$(realpath -m "${RELEASE_1_1_RTL:-$PROJECT_DIR/rtl/axi_write_master.sv}")
rm -rf "$build"
mkdir -p "$build/mutants"
build=$(cd "$build" && pwd)
cd "$root"
started=$(date +%s)

# list the mutants of axi_write_master
read_design="read_verilog -sv rtl/axi_write_master.sv; read_verilog -sv -lib rtl/clock_gate.sv; prep -top axi_write_master"
echo "run_write_mutants: listing $count mutants of $root/rtl/axi_write_master.sv"
yosys -q -l "$build/list.log" -p "$read_design; write_verilog -noattr $build/mutants/original.v;
  mutate -list $count -seed $seed -o $build/mutants.txt"
grep -E "Raw database|Covered|Reduced" "$build/list.log" | sed 's/^/run_write_mutants: /'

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
echo "run_write_mutants: $number mutants written to $build/mutants"

# the unmutated netlist must pass
echo "run_write_mutants: running the unmutated netlist in the ${SIMULATOR:-four-state} simulator"
tb/unit/write_mutant.sh original "$build/mutants/original.v" "$build/original" "+seed=$seed"
if [ "$(cut -d, -f1 "$build/original/verdict")" != survived ]; then
  echo "run_write_mutants: FAIL, the unmutated design fails the bench (see $build/original/sim.log)"
  exit 1
fi
grep "^write_master_tb: PASS" "$build/original/sim.log" | sed 's/^/run_write_mutants: /'

# a watchdog far too short must stop the same run
echo "run_write_mutants: running it again with a watchdog of 100 ns, which must expire"
tb/unit/write_mutant.sh watchdog "$build/mutants/original.v" "$build/watchdog" "+seed=$seed" +watchdog_ns=100
if [ "$(cat "$build/watchdog/verdict")" != "killed,watchdog expired" ]; then
  echo "run_write_mutants: FAIL, the watchdog did not stop the run (see $build/watchdog/sim.log)"
  exit 1
fi

# The release 1.1 module takes a stray response as an answer, so the bench must fail on it.
echo "run_write_mutants: running the release 1.1 module $previous, which must fail"
if [ ! -f "$previous" ] || cmp -s "$previous" rtl/axi_write_master.sv; then
  echo "run_write_mutants: FAIL, no release 1.1 module apart from the one under test (set RELEASE_1_1_RTL)"
  exit 1
fi
tb/unit/write_mutant.sh release_1_1 "$previous" "$build/release_1_1" "+seed=$seed"
if [ "$(cut -d, -f1 "$build/release_1_1/verdict")" != killed ]; then
  echo "run_write_mutants: FAIL, the bench passes the release 1.1 module (see $build/release_1_1/sim.log)"
  exit 1
fi
grep -m 4 "^write_master_tb: cycle" "$build/release_1_1/sim.log" | sed 's/^write_master_tb: /run_write_mutants: release 1.1: /' || true

# both proofs must accept the unmutated netlist and refuse the release 1.1 one
yosys -q -p "read_verilog -sv $previous; read_verilog -sv -lib rtl/clock_gate.sv; prep -top axi_write_master;
  write_verilog -noattr $build/mutants/release_1_1.v"
for mode in full functional; do
  echo "run_write_mutants: proving the unmutated netlist equal to itself in the $mode mode, which must pass"
  if ! tb/unit/write_equivalence.sh "$build/mutants/original.v" "$build/mutants/original.v" \
      "$build/proof_self_$mode.log" "$mode"; then
    echo "run_write_mutants: FAIL, the $mode proof does not accept the unmutated netlist (see $build/proof_self_$mode.log)"
    exit 1
  fi
  echo "run_write_mutants: proving the release 1.1 netlist equal to it in the $mode mode, which must fail"
  if tb/unit/write_equivalence.sh "$build/mutants/original.v" "$build/mutants/release_1_1.v" \
      "$build/proof_1_1_$mode.log" "$mode"; then
    echo "run_write_mutants: FAIL, the $mode proof accepts the release 1.1 netlist (see $build/proof_1_1_$mode.log)"
    exit 1
  fi
done

# The functional proof compares only the records of bursts that await B, and it must still
# refuse a copy that also marks a window end at row 30.
echo "run_write_mutants: proving a copy that also marks row 30 as a window end, which must fail"
sed 's/burst_window_last\[burst\] <= last_burst_of_row & (row == 5'"'"'d31);/burst_window_last[burst] <= last_burst_of_row \& (row[4:1] == 4'"'"'hF);/' \
  rtl/axi_write_master.sv > "$build/mutants/row_30.sv"
if cmp -s rtl/axi_write_master.sv "$build/mutants/row_30.sv"; then
  echo "run_write_mutants: FAIL, the window end record was not found in rtl/axi_write_master.sv"
  exit 1
fi
yosys -q -p "read_verilog -sv $build/mutants/row_30.sv; read_verilog -sv -lib rtl/clock_gate.sv; prep -top axi_write_master;
  write_verilog -noattr $build/mutants/row_30.v"
if tb/unit/write_equivalence.sh "$build/mutants/original.v" "$build/mutants/row_30.v" "$build/proof_row_30.log" functional; then
  echo "run_write_mutants: FAIL, the functional proof accepts the row 30 copy (see $build/proof_row_30.log)"
  exit 1
fi

# run the mutants in parallel
echo "run_write_mutants: running $number mutants, $jobs at a time"
seq -f "m%03g" 1 "$number" | xargs -P "$jobs" -I{} \
  tb/unit/write_mutant.sh {} "$build/mutants/{}.v" "$build/{}" "+seed=$seed"

# Try to prove the survivors equivalent to the original, with every input free and then in
# functional use only.
for work in "$build"/m[0-9]*/; do
  name=$(basename "$work")
  if [ "$(cut -d, -f1 "$work/verdict")" = survived ]; then
    echo "run_write_mutants: $name survived, trying an equivalence proof"
    if tb/unit/write_equivalence.sh "$build/mutants/original.v" "$build/mutants/$name.v" "$work/proof.log"; then
      echo "equivalent,no effect at the ports (proof in $name/proof.log)" > "$work/verdict"
      continue
    fi
    echo "run_write_mutants: $name not proven with every input free, trying the proof with scan_en at 0"
    if tb/unit/write_equivalence.sh "$build/mutants/original.v" "$build/mutants/$name.v" \
        "$work/proof_functional.log" functional; then
      echo "equivalent,no effect at the ports with scan_en at 0 (proof in $name/proof_functional.log)" > "$work/verdict"
    else
      echo "run_write_mutants: $name not proven equivalent"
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
grep -E ",(survived|broken|equivalent)," "$csv" | sed 's/^/run_write_mutants: /' || true
echo "run_write_mutants: verdicts in $csv, $(( $(date +%s) - started )) s"
echo "$number mutants: $killed killed, $equivalent equivalent, $survived survived, $broken broken"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$number" -gt 0 ]
