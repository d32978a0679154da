# Tuxford-SRU scan shift mode

set mode shift

# Both clocks at 100 MHz (ps)
set core_period 10000
set fabric_period 10000

# The crossings and reset inputs keep the functional bounds (ps): each reset input the period of the domain that
# it enters, the crossings between the clocks the shorter period. The core period is the level's, as in the
# functional mode.
if {![info exists ::env(CORE_PERIOD)]} {
  error "shift.sdc: CORE_PERIOD, the core clock period of the level in ps, is not set"
}
set core_bound $::env(CORE_PERIOD)
set fabric_bound 1250
set crossing_bound [expr {min($core_bound, $fabric_bound)}]

# Every port takes a fifth of its clock in shift
set desc_budget [expr {0.2 * $core_period}]
set axi_budget [expr {0.2 * $fabric_period}]

source constraints/common.sdc
