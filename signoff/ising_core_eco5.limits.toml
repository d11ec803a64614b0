kind = "block"
kit = "asap7"
cells = 24000
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["link_rx_*", "link_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff = 10.0

[[timing.port]]
name = ["core_run", "core_irq"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_trial"
max = 9.0

[[goal]]
figure = "bench_corrections_per_trial"
min = 8.0

# OUTLINE
# The square set at RTL freeze by the tile array, the 12 um channels, the
# west strip and the north keep-out strip.
[[goal]]
figure = "die_area_um2"
max = 146170
