# Tuxford-SRU functional mode

set mode func

# Clocks at speed (ps)
set core_period 962
set fabric_period 1250

# Port budgets of the descriptor and AXI interfaces (ps)
set desc_budget 430
set axi_budget 500

source constraints/common.sdc
