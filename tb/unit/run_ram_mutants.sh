#!/usr/bin/env bash
# Mutation test of the RAM wrappers
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ram_mutants}
seed=${SEED:-1}
jobs=${JOBS:-4}
count=${MUTANTS:-100}
read -r -a units <<< "${UNITS:-tile_ram transpose_ram cdc_ram}"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
started=$(date +%s)

# the macro model behind each wrapper
macro_of() {
  case $1 in
    tile_ram) echo fakeram_256x64 ;;
    transpose_ram) echo fakeram_256x128 ;;
    cdc_ram) echo fakeregfile_64x64 ;;
    *) echo "run_ram_mutants: unknown unit $1" >&2; return 1 ;;
  esac
}

# Run one design of a wrapper in the bench, in place of its RTL, with two seeds. The verdict is one line.
run_design() {
  local name=$1 unit=$2 design=$3 work=$4
  local sources=(rtl/clock_gate.sv)
  mkdir -p "$work"
  for wrapper in tile_ram transpose_ram cdc_ram; do
    if [ "$wrapper" = "$unit" ]; then
      sources+=("$design")
    else
      sources+=("rtl/$wrapper.sv")
    fi
  done
  sources+=(tb/unit/cell_models.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram_256x128.sv
            tb/macros/fakeregfile_64x64.sv tb/unit/ram_wrappers_tb.sv)
  for run_seed in 1 2; do
    local log=$work/seed_$run_seed.log
    local status=0
    SEED=$run_seed THREADS=1 timeout "${TIME_LIMIT:-120}" tools/simulate.sh rtl ram_wrappers_tb "${sources[@]}" \
      > "$log" 2>&1 || status=$?
    local first
    first=$(grep -m 1 "ram_wrappers_tb: ERROR" "$log" | sed 's/^ram_wrappers_tb: ERROR //; s/,/;/g' | cut -c1-160 || true)
    if [ "$status" -eq 124 ]; then
      echo "killed,seed $run_seed: timed out" > "$work/verdict"
    elif [ -n "$first" ]; then
      echo "killed,seed $run_seed: $first" > "$work/verdict"
    elif [ "$status" -ne 0 ] && grep -q "^ram_wrappers_tb: tile: " "$log"; then
      echo "killed,seed $run_seed: exit $status" > "$work/verdict"
    elif [ "$status" -ne 0 ] || ! grep -q "^PASS$" "$log"; then
      echo "broken,seed $run_seed: exit $status before the bench reported" > "$work/verdict"
    else
      continue
    fi
    echo "run_ram_mutants: $unit $name $(cat "$work/verdict")"
    return 0
  done
  echo "survived,bench passed with seeds 1 and 2" > "$work/verdict"
  echo "run_ram_mutants: $unit $name survived"
}
export -f run_design

# Prove a mutant equal to the unmutated netlist at the ports. Each clock gate becomes an enable of the registers
# behind it on the free clock, and the macro becomes a box: its pins are outputs, compared in each cycle that has
# an edge at its clock pin, and its read output is a register that loads a free value, the same on both sides,
# at each edge of its read clock. Equal pins give an equal macro, so this is sound. A netlist with any other
# clocking is refused, and so not proven.
prove() {
  local unit=$1 original=$2 mutant=$3 log=$4
  local work=${log%.log}
  mkdir -p "$work"
  for side in original mutant; do
    python3 - "$unit" "${!side}" "$work/$side.v" << 'SCRIPT' || return 1
import re
import sys

unit, source, target = sys.argv[1:]
text = open(source).read()
bases = {"tile_ram": ["clk"], "transpose_ram": ["clk"], "cdc_ram": ["write_clk", "read_clk"]}[unit]
# clock pin of the macro, its other input pins with their widths, and the output that it clocks
single = {"ce_in": 1, "we_in": 1, "addr_in": 8}
macros = {
    "tile_ram": ("fakeram_256x64", {"clk": {**single, "wd_in": 64}}, ("clk", "rd_out", 64)),
    "transpose_ram": ("fakeram_256x128", {"clk": {**single, "wd_in": 128}}, ("clk", "rd_out", 128)),
    "cdc_ram": ("fakeregfile_64x64", {"wclk": {"wen_in": 1, "waddr_in": 6, "wdata_in": 64, "wmask_in": 64},
                                      "rclk": {"ren_in": 1, "raddr_in": 6}}, ("rclk", "rdata_out", 64)),
}
macro, groups, (read_pin, output_pin, width) = macros[unit]
ticks = {base: ("1'b1", base) for base in bases}


def refuse(message):
    sys.exit(f"run_ram_mutants: {message}")


def ports_of(body):
    return {name: expression.strip() for name, expression in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


def gate(match):
    ports = ports_of(match.group(2))
    clock = ports.get("clk")
    if clock not in bases:
        refuse(f"gate {match.group(1)} is clocked by {clock}")
    name = f"gate_open_{len(ticks)}"
    ticks[ports["gated_clk"]] = (name, clock)
    return (f"wire {name};\n  assign {name} = {ports['enable']} | {ports['test_enable']} | {ports['in_reset']};")


text = re.sub(r"clock_gate\s+(\S+)\s*\((.*?)\);", gate, text, flags=re.S)
aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text))


def tick(net):
    seen = 0
    while net not in ticks and net in aliases and seen < 10:
        net = aliases[net]
        seen += 1
    if net in ticks:
        return ticks[net]
    if re.fullmatch(r"1'[hb][01]", net):
        return ("1'b0", bases[0])
    refuse(f"a clock pin or register is clocked by {net}")


def register(match):
    name, clock = tick(match.group(1).strip())
    return f"always @(posedge {clock}) if ({name})"


text = re.sub(r"always @\(posedge ([^)]*)\)", register, text)

# replace the macro by its box
found = re.search(macro + r"\s+(\S+)\s*\((.*?)\);", text, flags=re.S)
if not found:
    refuse(f"no {macro} instance")
pins = ports_of(found.group(2))
box = []
outputs = []
for number, (clock_pin, inputs) in enumerate(groups.items()):
    name, _ = tick(pins[clock_pin])
    values = ", ".join(pins[pin] for pin in inputs)
    size = sum(inputs.values()) + 1
    box.append(f"assign box_pins_{number} = {name} ? {{1'b1, {values}}} : {size}'d0;")
    outputs.append((f"box_pins_{number}", size))
read_tick, read_clock = tick(pins[read_pin])
box.append(f"reg [{width - 1}:0] box_read;")
# The transpose RAM writes 0 into the macro's top 32 bits, and its box pins carry what each side writes, so the
# box reads 0 there: a mutant that lets a top bit reach the read data is then proved without effect at the
# ports, on condition that the macro returns the pad bits that were written.
value = "{32'd0, box_value[95:0]}" if unit == "transpose_ram" else "box_value"
box.append(f"always @(posedge {read_clock}) if ({read_tick}) box_read <= {value};")
box.append(f"assign {pins[output_pin]} = box_read;")
text = text[:found.start()] + "\n  ".join(box) + text[found.end():]

# add the box ports
header = re.search(r"module\s+" + unit + r"\s*\(([^)]*)\);", text)
names = ", ".join(["box_value"] + [name for name, _ in outputs])
declarations = [f"input [{width - 1}:0] box_value;"]
declarations += [f"output [{size - 1}:0] {name};" for name, size in outputs]
text = (text[:header.start()] + f"module {unit}({header.group(1)}, {names});\n  " + "\n  ".join(declarations)
        + text[header.end():])
open(target, "w").write(text)
SCRIPT
  done

  cat > "$work/proof.ys" << END
read_verilog -sv $work/original.v
rename $unit gold
read_verilog -sv $work/mutant.v
rename $unit gate
proc
setundef -zero
rename -hide w:_*_
opt_clean
expose -dff gold/w:* gate/w:*
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps 4 miter
END
  local status=0
  timeout "${PROOF_LIMIT:-600}" yosys -q -l "$log" -s "$work/proof.ys" > /dev/null 2>&1 || status=$?
  grep -E "^ERROR|Induction step proven|model found for base case|proof failed" "$log" \
    | sed 's/^/run_ram_mutants: proof: /' | tail -n 2 | paste -sd' '
  if [ "$status" -eq 0 ] && ! grep -q "Induction step proven: SUCCESS" "$log"; then
    echo "run_ram_mutants: proof: yosys ended without the line of a proven induction step"
    status=1
  fi
  return "$status"
}

csv=$build/mutants.csv
echo "unit,mutant,mode,cell,port,portbit,ctrlbit,wire,wirebit,verdict,reason" > "$csv"

for unit in "${units[@]}"; do
  work=$build/$unit
  macro=$(macro_of "$unit")
  mkdir -p "$work/mutants"

  # list the mutants, with the clock gate and the macro kept as boxes
  read_design="read_slang rtl/$unit.sv rtl/clock_gate.sv tb/unit/cell_models.sv tb/macros/$macro.sv --top $unit"
  read_design="$read_design --blackboxed-module clock_gate --blackboxed-module $macro; prep -top $unit"
  echo "run_ram_mutants: listing $count mutants of $unit"
  yosys -q -l "$work/list.log" -p "$read_design; write_verilog -noattr $work/mutants/original.v;
    mutate -list $count -seed $seed -o $work/mutants.txt"
  grep -E "Raw database|Covered|Reduced" "$work/list.log" | sed "s/^/run_ram_mutants: $unit: /"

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
  echo "run_ram_mutants: $number mutants of $unit written to $work/mutants"

  # the unmutated netlist must pass
  echo "run_ram_mutants: running the unmutated $unit in the four-state simulator"
  run_design original "$unit" "$work/mutants/original.v" "$work/original"
  if [ "$(cut -d, -f1 "$work/original/verdict")" != survived ]; then
    echo "run_ram_mutants: FAIL, the unmutated $unit fails the bench (see $work/original)"
    exit 1
  fi

  # the proof must accept the unmutated netlist
  echo "run_ram_mutants: proving the unmutated $unit equal to itself, which must pass"
  if ! prove "$unit" "$work/mutants/original.v" "$work/mutants/original.v" "$work/proof_self.log"; then
    echo "run_ram_mutants: FAIL, the proof does not accept the unmutated $unit (see $work/proof_self.log)"
    exit 1
  fi

  # run the mutants in parallel
  echo "run_ram_mutants: running $number mutants of $unit, $jobs at a time"
  export unit work
  seq -f "m%03g" 1 "$number" | xargs -P "$jobs" -I{} bash -c 'run_design {} "$unit" "$work/mutants/{}.v" "$work/{}"'

  # the proof must refuse the first mutant that the bench kills on a read result
  refused=$(grep -l "^killed,.*read result" "$work"/m[0-9]*/verdict | head -n 1 | xargs -r dirname | xargs -r basename)
  if [ -z "$refused" ]; then
    echo "run_ram_mutants: FAIL, no $unit mutant gives a wrong read result, so the proof cannot be seen to fail"
    exit 1
  fi
  echo "run_ram_mutants: proving $unit $refused equal to the unmutated netlist, which must fail"
  if prove "$unit" "$work/mutants/original.v" "$work/mutants/$refused.v" "$work/proof_$refused.log"; then
    echo "run_ram_mutants: FAIL, the proof accepts $refused, which the bench kills (see $work/proof_$refused.log)"
    exit 1
  fi

  # try to prove the survivors equal to the unmutated netlist
  for mutant in "$work"/m[0-9]*/; do
    name=$(basename "$mutant")
    if [ "$(cut -d, -f1 "$mutant/verdict")" = survived ]; then
      echo "run_ram_mutants: $unit $name survived, trying an equivalence proof"
      if prove "$unit" "$work/mutants/original.v" "$work/mutants/$name.v" "$mutant/proof.log"; then
        echo "equivalent,no effect at the ports (proof in $unit/$name/proof.log)" > "$mutant/verdict"
      else
        echo "run_ram_mutants: $unit $name not proven equivalent"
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
    verdict=$(cat "$work/$name/verdict" 2> /dev/null || echo "broken,no verdict")
    echo "$unit,$name$fields,$verdict" >> "$csv"
  done < "$work/mutants.txt"
done

# sum up by unit
grep -E ",(survived|broken|equivalent)," "$csv" | sed 's/^/run_ram_mutants: /' || true
echo "run_ram_mutants: verdicts in $csv, $(( $(date +%s) - started )) s"
for unit in "${units[@]}"; do
  echo "run_ram_mutants: $unit: $(grep -c "^$unit,.*,killed," "$csv" || true) killed," \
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
