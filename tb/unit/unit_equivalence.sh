#!/usr/bin/env bash
# Equivalence proof of a candidate test, window sequencer or spectrum buffer mutant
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

# Take a claim only while slot_free is high, and the fusion's last read only while the slot under test
# is fusing. The descriptor unit never claims a slot that is not free, and the fusion runs only on the
# slot under test once its test has launched, so the proof holds for every input sequence that the block
# can see.
if unit == "window_sequencer":
    edit(r"(^module window_sequencer\(.*?)\bwindow_claim\b", r"\1window_claim_offered", "port list")
    edit(r"^  input window_claim;$", "  input window_claim_offered;", "claim input")
    edit(r"^endmodule", "  assign window_claim = window_claim_offered & slot_free;\nendmodule", "endmodule")
    edit(r"(^module window_sequencer\([^;]*?)\bfusion_last_read\b", r"\1fusion_last_read_offered", "port list")
    edit(r"^  input fusion_last_read;$", "  input fusion_last_read_offered;\n  wire fusion_last_read;",
         "last read input")
    edit(r"^endmodule", "  assign fusion_last_read = fusion_last_read_offered & (state[test_slot] == 3'h7);\n"
         "endmodule", "endmodule")


# Return the width of a register of the netlist.
def width(name):
    match = re.search(r"^  reg (?:\[(\d+):0\] )?" + re.escape(name) + r" ?;", text, flags=re.M)
    if not match:
        sys.exit(f"unit_equivalence: no register {name} in {sys.argv[1]}")
    return int(match.group(1) or 0) + 1


# Hold every reset for at least two cycles, as the block's reset synchronizer and registered reset copy
# give it.
if unit in ("window_sequencer", "spectrum_buffer"):
    edit(r"(^module \w+\([^;]*?)\brst\b", r"\1rst_offered", "port list")
    edit(r"^  input rst;$", "  input rst_offered;\n  wire rst;\n  reg rst_held;", "reset input")
    edit(r"^endmodule", "  always @(posedge clk) rst_held <= rst_offered;\n"
         "  assign rst = rst_offered | rst_held;\nendmodule", "endmodule")

# Hold scan_en at 0, because the scan chains are stitched in the layout and a gate that scan_en opens
# makes the registers behind it take their hold paths. Compare the spacing count only while a threshold
# waits for it, each slot's peak set only while the slot is ready or fusing, and the peak set under test
# only while the test and fusion run, because the gates of these registers are open in reset and every
# later use follows a new start or a new load.
if unit == "window_sequencer":
    edit(r"(^module \w+\([^;]*?)\bscan_en\b", r"\1scan_en_offered", "port list")
    edit(r"^  input scan_en;$", "  input scan_en_offered;\n  wire scan_en;\n  assign scan_en = 1'b0;", "scan enable")
    pending = "\\g_two_passes.second_pending " if "g_two_passes.second_pending" in text else "1'b0"
    terms = [f"(* keep *) wire [{width('since_start') - 1}:0] compared_since_start = "
             f"(~spacing_met | {pending}) ? since_start : 0;",
             "(* keep *) wire [67:0] compared_test_peak = engine_busy & ~test_start ? "
             "{test_peak_valid, test_vector_x, test_vector_y} : 68'd0;"]
    for slot in range(4):
        for name in ("peak_valid_held", "peak_x_held", "peak_y_held"):
            held = f"\\g_slot[{slot}].{name}"
            terms.append(f"(* keep *) wire [{width(held) - 1}:0] compared_{name}_{slot} = "
                         f"(state[2'h{slot}] == 3'h6 || state[2'h{slot}] == 3'h7) ? {held}  : 0;")
    added = "  " + "\n  ".join(terms) + "\nendmodule"
    edit(r"^endmodule", lambda match: added, "endmodule")

# Hold scan_en at 0, because the scan chains are stitched in the layout and a gate that scan_en opens
# clocks these counts with no stream. Take the stream as the pipeline gives it: passes of 1,024 samples in
# consecutive cycles, the first flagged as first, and none but a first between passes or after a reset.
# Compare the replay count only while the replay runs, the RAM address only with its enable, the A sample
# only when valid, as the cross-power unit takes it, and the sample count by the index that it gives: the
# lane always, and the word at odd samples, which are the ones whose index is written.
if unit == "spectrum_buffer":
    edit(r"(^module \w+\([^;]*?)\bscan_en\b", r"\1scan_en_offered", "port list")
    edit(r"^  input scan_en;$", "  input scan_en_offered;\n  wire scan_en;", "scan enable")
    for name in ("in_valid", "in_first"):
        edit(r"(^module \w+\([^;]*?)\b" + name + r"\b", r"\1" + name + "_offered", "port list")
        edit(r"^  input " + name + ";$", "  input " + name + "_offered;\n  wire " + name + ";", name)
    terms = ["assign scan_en = 1'b0;",
             "reg [10:0] stream_count;",
             "wire stream_inside = stream_count != 11'd0 && stream_count != 11'd1024;",
             "always @(posedge clk) stream_count <= rst ? 11'd0 : in_first ? 11'd1 : "
             "stream_count + {10'd0, in_valid};",
             "assign in_valid = stream_inside | in_first_offered & in_valid_offered;",
             "assign in_first = ~stream_inside & in_first_offered & in_valid_offered;",
             "(* keep *) wire [11:0] compared_replay_count = replay_active ? replay_count : 12'd0;",
             "(* keep *) wire [7:0] compared_ram_addr = ram_enable ? ram_addr : 8'd0;",
             "(* keep *) wire [23:0] compared_a_data = a_valid ? a_data : 24'd0;",
             "(* keep *) wire [9:0] compared_sample_index = "
             "{stream_inside & sample_index[0] ? sample_index[9:2] : 8'd0, sample_index[1:0]};"]
    edit(r"^endmodule", "  " + "\n  ".join(terms) + "\nendmodule", "endmodule")

open(sys.argv[2], "w").write(text)
SCRIPT
done

# Take the ports and registers that a compared_* term stands for out of the comparison
masked_ports=""
masked=""
case $unit in
  candidate_test)
    masked_ports="w:rd_addr"
    masked="w:rd_addr w:row w:tag_pipe* w:arrival w:reference_tag w:pair_tag w:row_sum_tag"
    ;;
  window_sequencer)
    masked_ports="w:test_peak_valid w:test_vector_x w:test_vector_y"
    masked="w:since_start w:*peak_valid_held w:*peak_x_held w:*peak_y_held $masked_ports"
    ;;
  spectrum_buffer)
    masked_ports="w:ram_addr w:a_data"
    masked="w:ram_addr w:a_data w:replay_count w:sample_count"
    ;;
esac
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
