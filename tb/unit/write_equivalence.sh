#!/usr/bin/env bash
# Equivalence proof of an axi_write_master mutant
set -uo pipefail

original=$1
mutant=$2
log=$3
mode=${4:-full}
work=${log%.log}
mkdir -p "$work"
case $mode in
  full | functional) ;;
  *) echo "write_equivalence: the mode is full or functional, not $mode"; exit 2 ;;
esac

# Turn every clock gate into an enable of the registers behind it, on the ungated clock. The
# cell's latch holds the enable seen before the rising edge, so this is the same register
# behaviour, and a proof on one clock can then see a gate that opens or closes differently. A
# netlist whose registers take any other clock is refused.
#
# Two facts of the reachable states are added as outputs. The window walk (row, half) counts
# only while a window is active, so it is compared only then, and a second burst of a split row
# always follows a row address that ends in 0xFF. The fact is proven along with the rest.
#
# The functional mode compares the burst records only in the slots of bursts that await B,
# because a record is rewritten at its burst's load before any channel reads it. The pointer
# fact, also proven, keeps the data and response pointers inside those slots.
for side in original mutant; do
  python3 - "${!side}" "$work/$side.v" "$mode" << 'SCRIPT' || exit 1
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
outputs = "active_row, active_half, split_fact"
facts = """  output [4:0] active_row;
  output active_half;
  output split_fact;
  assign active_row = active ? row : 5'h00;
  assign active_half = active & half;
  assign split_fact = !half || row_address[11:4] == 8'hff;
"""
if sys.argv[3] == "functional":
    outputs += ", live_short, live_window_last, pointer_fact"
    facts += """  output [31:0] live_short;
  output [31:0] live_window_last;
  output pointer_fact;
  wire [5:0] fact_awaiting = load_pointer - response_pointer;
  wire [5:0] fact_presented = data_pointer - response_pointer;
  wire [5:0] fact_accepted = accept_pointer - data_pointer;
  wire [5:0] fact_loaded = load_pointer - accept_pointer;
  wire [31:0] fact_run = fact_awaiting[5] ? 32'hffffffff : (32'd1 << fact_awaiting[4:0]) - 32'd1;
  wire [63:0] fact_turn = {fact_run, fact_run} << response_pointer[4:0];
  assign live_short = burst_short & fact_turn[63:32];
  assign live_window_last = burst_window_last & fact_turn[63:32];
  assign pointer_fact = fact_loaded == {5'd0, awvalid} && fact_awaiting <= 6'd32
      && {1'b0, fact_presented} + {1'b0, fact_accepted} + {1'b0, fact_loaded} == {1'b0, fact_awaiting};
"""
text, count = re.subn(r"(module axi_write_master\([^)]*)\);", rf"\1, {outputs});", text, count=1)
text, ends = re.subn(r"endmodule\s*$", facts + "endmodule", text)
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
#
# The functional mode holds scan_en at 0, as the interface requires in functional use, and
# leaves the raw burst records out of the outputs.
hidden="w:row w:half"
options="-prove trigger 0 -prove gold_split_fact 1"
if [ "$mode" = functional ]; then
  hidden="$hidden w:burst_short w:burst_window_last %u %u"
  options="$options -prove gold_pointer_fact 1 -set in_scan_en 0"
fi
cat > "$work/proof.ys" << END
read_verilog -sv $work/original.v
rename axi_write_master gold
read_verilog -sv $work/mutant.v
rename axi_write_master gate
proc
rename -hide w:_*_
opt_clean
expose -dff gold/w:* ${hidden//w:/gold/w:} %u %d gate/w:* ${hidden//w:/gate/w:} %u %d
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
sat -verify -tempinduct $options -set-init-zero -maxsteps 4 miter
END

# prove, and show how the proof ended
timeout "${PROOF_LIMIT:-600}" yosys -q -l "$log" -s "$work/proof.ys" > /dev/null 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "write_equivalence: no answer within ${PROOF_LIMIT:-600} s"
fi
grep -E "^ERROR|Trying induction|Induction step proven|model found for base case|proof failed" "$log" \
  | sed 's/^/write_equivalence: /' | tail -n 2 | paste -sd' '
if [ "$status" -eq 0 ] && ! grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "write_equivalence: yosys ended without the line of a proven induction step"
  status=1
fi
exit "$status"
