# CLOCKS
# No driving cell on the clock port, because write_timing_model would add
# its delay to every arc. views.tcl sweeps the clock pin's slew instead.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# DERATES
# The sign-off derates of both levels. The top applies them to the view's
# clock-to-output arcs but never to its setup and hold, so views.tcl builds
# them into the check tables. write_timing_model sets them aside itself.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The coupling macros have a typical Liberty view only, so they take twice
# the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
