# Tuxford-SRU functional mode

set mode func

# Clocks at speed (ps): core_clk at the level's period in CORE_PERIOD, 841.7 for tuxford_sru_2_1 and 962 for
# tuxford_sru_2160p30. Every reader sets it (the sign-off's mode variables, the flow's settings, synthesis).
if {![info exists ::env(CORE_PERIOD)]} {
  error "func.sdc: CORE_PERIOD, the core clock period of the level in ps, is not set"
}
set core_period $::env(CORE_PERIOD)
set fabric_period 1250

# Bounds of the reset inputs: the period of the domain that each enters (ps)
set core_bound $core_period
set fabric_bound $fabric_period

# Bound of the crossings between the clocks: the shorter period (ps)
set crossing_bound [expr {min($core_period, $fabric_period)}]

# Port budgets of the descriptor and AXI interfaces (ps)
set desc_budget 430
set axi_budget 500

source constraints/common.sdc
