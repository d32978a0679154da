#!/usr/bin/env bash
# Equivalence proof of a twiddle multiplier mutant
set -uo pipefail

original=$1
mutant=$2
module=$3
log=$4
script=${log%.log}.ys

# Only the ports are matched, because a mutant may change a register bit that never reaches the product. The
# multipliers are feed-forward pipelines three registers deep, so a look-back of four cycles reaches the inputs
# from every output and the unknown start state drops out.
cat > "$script" << END
read_verilog -sv $original
rename $module gold
read_verilog -sv $mutant
rename $module gate
proc
rename -hide w:* i:* %d o:* %d
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_status -assert
END

# prove, and show the count of proven signals
yosys -q -l "$log" -s "$script" > /dev/null 2>&1
status=$?
grep -E "Of those cells" "$log" | sed 's/^ */fft_equivalence: /' | tail -n 1
exit "$status"
