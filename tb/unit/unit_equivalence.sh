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
  python3 - "${!side}" "$work/$side.v" "$unit" << 'SCRIPT' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
unit = sys.argv[3]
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


def edit(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"unit_equivalence: no {what} in {sys.argv[1]}")


text = re.sub(r"clock_gate\s+(\S+)\s*\((.*?)\);", replace_gate, text, flags=re.S)
text = re.sub(r"always @\(posedge ([^)]*)\)", replace_clock, text)

# Compare rd_addr only with rd_enable, as the port trace does, because the slot port ignores it
# otherwise. The registers behind it may then differ where nothing reads them: row[3] while the
# test is idle, because every start clears row, and the last_row flag (bit 6 of both tag types) of
# a tag stage that carries no word.
if unit == "candidate_test":
    terms = ["(* keep *) wire [7:0] compared_rd_addr = rd_enable ? rd_addr : 8'h00;",
             "(* keep *) wire [3:0] compared_row = {row[3] & running, row[2:0]};"]
    for stage in range(4):
        terms.append(f"(* keep *) wire [18:0] compared_tag_{stage} = {{tag_pipe[{stage}][18:7], "
                     f"tag_pipe[{stage}][6] & tag_valid[{stage}], tag_pipe[{stage}][5:0]}};")
    for tag, valid in (("reference_tag", "reference_valid"), ("pair_tag", "pair_valid"),
                       ("row_sum_tag", "row_sum_valid")):
        terms.append(f"(* keep *) wire [7:0] compared_{tag} = {{{tag}[7], {tag}[6] & {valid}, {tag}[5:0]}};")
    edit(r"^endmodule", "  " + "\n  ".join(terms) + "\nendmodule", "endmodule")

# Take a claim only while slot_free is high. The descriptor unit never claims a slot that is not
# free, so the proof holds for every input sequence that the block can see.
if unit == "window_sequencer":
    edit(r"(^module window_sequencer\(.*?)\bwindow_claim\b", r"\1window_claim_offered", "port list")
    edit(r"^  input window_claim;$", "  input window_claim_offered;", "claim input")
    edit(r"^endmodule", "  assign window_claim = window_claim_offered & slot_free;\nendmodule", "endmodule")

open(sys.argv[2], "w").write(text)
SCRIPT
done

# Take the ports and registers that a compared_* term stands for out of the comparison
masked_ports=""
masked=""
if [ "$unit" = candidate_test ]; then
  masked_ports="w:rd_addr"
  masked="w:rd_addr w:row w:tag_pipe* w:arrival w:reference_tag w:pair_tag w:row_sum_tag"
fi
masking=""
for side in gold gate; do
  for name in $masked_ports; do
    masking+="delete -port $side/$name"$'\n'
  done
  for name in $masked; do
    masking+="rename -hide $side/$name"$'\n'
  done
done

# Expose every register, the words of the memories among them, as an output of both netlists, or
# its compared_* term where it has one, and prove the miter by temporal induction from equal
# registers at zero. With the registers counted as outputs, a change that never reaches them is
# proven in one step. The numbered nets are hidden first, because their numbers differ between the
# two netlists, and the don't-care constants of both are set to 0 alike.
cat > "$work/proof.ys" << END
read_verilog -sv $work/original.v
rename $unit gold
read_verilog -sv $work/mutant.v
rename $unit gate
proc
memory
setundef -zero
${masking}rename -hide w:_*_
opt_clean
expose gold/w:compared_* gate/w:compared_*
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
