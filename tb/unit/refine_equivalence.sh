#!/usr/bin/env bash
# Equivalence proof of a peak_refine mutant
set -uo pipefail

original=$1
mutant=$2
log=$3
script=${log%.log}.ys

# The clock gates are modelled as an AND with the open request, without the latch. Both copies use
# the same model, so equal gate inputs give equal gated clocks, and every register is matched by name.
# The assertion cells are removed, because only the ports count, and the numbered nets of the
# netlists are hidden, because their numbers differ between the two.
cat > "$script" << END
read_verilog -sv $original
rename peak_refine gold
read_verilog -sv $mutant
rename peak_refine gate
read_verilog -sv << MODEL
module clock_gate(input clk, input enable, input test_enable, input in_reset, output gated_clk);
  assign gated_clk = clk & (enable | test_enable | in_reset);
endmodule
MODEL
proc
flatten
chformal -remove
rename -hide w:_*_
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
END

# prove, and show the count of matched signals
yosys -q -l "$log" -s "$script" > /dev/null 2>&1
status=$?
grep -E "Of those cells" "$log" | sed 's/^ */refine_equivalence: /' | tail -n 1
exit "$status"
