#!/usr/bin/env bash
# Equivalence proof of an axi_write_master mutant
set -uo pipefail

original=$1
mutant=$2
log=$3
work=${log%.log}
mkdir -p "$work"

# Turn every clock gate into an enable of the registers behind it, on the ungated clock. The
# cell's latch holds the enable seen before the rising edge, so this is the same register
# behaviour, and a proof on one clock can then see a gate that opens or closes differently. A
# netlist whose registers take any other clock is refused.
#
# Two facts of the reachable states are added as outputs. The window walk (row, half) counts
# only while a window is active, so it is compared only then, and a second burst of a split row
# always follows a row address that ends in 0xFF. The fact is proven along with the rest.
for side in original mutant; do
  python3 - "${!side}" "$work/$side.v" << 'SCRIPT' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
opens = {}


def replace_gate(match):
    ports = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    if ports.get("clk") != "clk":
        sys.exit(f"write_equivalence: gate {match.group(1)} is clocked by {ports.get('clk')}")
    name = f"gate_open_{len(opens)}"
    opens[ports["gated_clk"].strip()] = name
    return (f"wire {name};\n  assign {name} = {ports['enable']} | {ports['test_enable']} | "
            f"{ports['in_reset']};")


def replace_clock(match):
    clock = match.group(1).strip()
    if clock == "clk":
        return match.group(0)
    if clock not in opens:
        sys.exit(f"write_equivalence: a register is clocked by {clock}")
    return f"always @(posedge clk) if ({opens[clock]})"


text = re.sub(r"clock_gate\s+(\S+)\s*\((.*?)\);", replace_gate, text, flags=re.S)
text = re.sub(r"always @\(posedge ([^)]*)\)", replace_clock, text)
text, count = re.subn(r"(module axi_write_master\([^)]*)\);",
                      r"\1, active_row, active_half, split_fact);", text, count=1)
facts = """  output [4:0] active_row;
  output active_half;
  output split_fact;
  assign active_row = active ? row : 5'h00;
  assign active_half = active & half;
  assign split_fact = !half || row_address[11:4] == 8'hff;
endmodule"""
text, ends = re.subn(r"endmodule\s*$", facts, text)
if count != 1 or ends != 1:
    sys.exit("write_equivalence: module header or end not found")
open(sys.argv[2], "w").write(text)
SCRIPT
done

# Expose every register but the window walk as an output of both netlists and prove the miter
# by temporal induction, from equal registers at zero, together with the split fact. The
# registers then count as outputs, so the induction needs no more than one step for a change
# that never reaches them. The numbered nets are hidden first, because their numbers differ
# between the two netlists.
cat > "$work/proof.ys" << END
read_verilog -sv $work/original.v
rename axi_write_master gold
read_verilog -sv $work/mutant.v
rename axi_write_master gate
proc
rename -hide w:_*_
opt_clean
expose -dff gold/w:* gold/w:row gold/w:half %u %d gate/w:* gate/w:row gate/w:half %u %d
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct -prove trigger 0 -prove gold_split_fact 1 -set-init-zero -maxsteps 4 miter
END

# prove, and show how the proof ended
yosys -q -l "$log" -s "$work/proof.ys" > /dev/null 2>&1
status=$?
grep -E "^ERROR|Trying induction|Induction step proven|model found for base case|proof failed" "$log" \
  | sed 's/^/write_equivalence: /' | tail -n 2 | paste -sd' '
if [ "$status" -eq 0 ] && ! grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "write_equivalence: yosys ended without the line of a proven induction step"
  status=1
fi
exit "$status"
