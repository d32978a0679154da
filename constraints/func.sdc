# Tuxford-SRU functional mode

set mode func

# Clocks at speed (ps): core_clk at eight times the 148.5 MHz pixel clock
set core_period 841.7
set fabric_period 1250

# Bounds of the crossings and reset inputs: the period of the domain that each enters (ps)
set core_bound $core_period
set fabric_bound $fabric_period

# Port budgets of the descriptor and AXI interfaces (ps)
set desc_budget 430
set axi_budget 500

source constraints/common.sdc
