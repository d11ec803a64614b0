# CLOCKS
# No driving cell on the clock port, because write_timing_model would add
# its delay to every arc. Uncertainty and derates are the top's to apply.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
