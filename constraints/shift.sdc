# Tuxford-SRU scan shift mode

set mode shift

# Both clocks at 100 MHz (ps)
set core_period 10000
set fabric_period 10000

# The crossings and reset inputs keep the functional bounds, the period of the domain that each enters (ps)
set core_bound 841.7
set fabric_bound 1250

# Every port takes a fifth of its clock in shift
set desc_budget [expr {0.2 * $core_period}]
set axi_budget [expr {0.2 * $fabric_period}]

source constraints/common.sdc
