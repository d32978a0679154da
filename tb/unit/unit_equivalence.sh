#!/usr/bin/env bash
# Equivalence proof of a candidate test or window sequencer mutant
set -uo pipefail

unit=$1
original=$2
mutant=$3
log=$4
work=${log%.log}
mkdir -p "$work"

# Turn every clock gate into an enable of the registers behind it, on the ungated clock. The cell's
# latch holds the enable seen before the rising edge, so the registers behave the same, and a gate
# that opens in other cycles becomes a difference that the proof can see. A netlist whose
# registers take any other clock is refused.
for side in original mutant; do
  python3 - "${!side}" "$work/$side.v" << 'SCRIPT' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
opens = {}


def replace_gate(match):
    ports = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if ports.get("clk") != "clk":
        sys.exit(f"unit_equivalence: gate {match.group(1)} is clocked by {ports.get('clk')}")
    name = f"gate_open_{len(opens)}"
    opens[ports["gated_clk"].strip()] = name
    return (f"wire {name};\n  assign {name} = {ports['enable']} | {ports['test_enable']} | "
            f"{ports['in_reset']};")


def replace_clock(match):
    clock = match.group(1).strip()
    if clock == "clk":
        return match.group(0)
    if clock not in opens:
        sys.exit(f"unit_equivalence: a register is clocked by {clock}")
    return f"always @(posedge clk) if ({opens[clock]})"


text = re.sub(r"clock_gate\s+(\S+)\s*\((.*?)\);", replace_gate, text, flags=re.S)
text = re.sub(r"always @\(posedge ([^)]*)\)", replace_clock, text)
open(sys.argv[2], "w").write(text)
SCRIPT
done

# Expose every register, the words of the memories among them, as an output of both netlists and
# prove the miter by temporal induction from equal registers at zero. With the registers counted
# as outputs, a change that never reaches them is proven in one step. The numbered nets are hidden
# first, because their numbers differ between the two netlists, and the don't-care constants of
# both are set to 0 alike.
cat > "$work/proof.ys" << END
read_verilog -sv $work/original.v
rename $unit gold
read_verilog -sv $work/mutant.v
rename $unit gate
proc
memory
setundef -zero
rename -hide w:_*_
opt_clean
expose -dff gold/w:* gate/w:*
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps 4 miter
END

# prove, and show how the proof ended
timeout "${PROOF_LIMIT:-600}" yosys -q -l "$log" -s "$work/proof.ys" > /dev/null 2>&1
status=$?
grep -E "^ERROR|Trying induction|Induction step proven|model found for base case|proof failed" "$log" \
  | sed 's/^/unit_equivalence: /' | tail -n 2 | paste -sd' '
if [ "$status" -eq 0 ] && ! grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "unit_equivalence: yosys ended without the line of a proven induction step"
  status=1
fi
exit "$status"
