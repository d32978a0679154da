# Tuxford-SRU 2160p30 derivative sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Two pipelines: planned size is about 42,000 cells; the bar is twice that
cells = 84000

[limits]
ir_drop_pct = 3.0

[timing]
# Longest bound on a crossing or an asynchronous input: one fabric clock period. The constraints bound each
# crossing and each reset input by the period of the domain that it enters: 0.962 ns into core_clk, 1.25 ns
# into fabric_clk.
max_delay_ns = 1.25

# Functional clocks: the core clock at seven times the 148.5 MHz pixel clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.962
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Any other clock, such as a virtual one, takes the larger uncertainty
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Descriptor port, core clock, west edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# AXI4 read and write masters, fabric clock, south edge
[[timing.port]]
name = ["axi_rd_*", "axi_wr_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Every port in scan shift, and test ports in functional mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained rate with two pipelines: one window per 4,224 core cycles
[[goal]]
figure = "bench_window_cycles"
max = 4224

# Outline at RTL freeze: 197.640 x 141.210 um, width 1.4 times height, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 27908.0
max = 27909.5
