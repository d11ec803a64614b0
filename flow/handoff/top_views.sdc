# CLOCKS
# No driving cell on the clock ports, because write_timing_model would add
# its delay to every arc. top_timing_model.tcl sweeps the clock pins' slew
# instead.
# Uncertainty is the chip's to apply.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name link_clk -period 1600 [get_ports link_clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_propagated_clock [all_clocks]

# DERATES
# The sign-off derates. The chip applies them to the view's clock-to-output
# arcs but never to its setup and hold, so top_timing_model.tcl builds them
# into the check tables. write_timing_model sets them aside itself.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The link and boundary-map SRAMs have a typical Liberty view only, so they
# take twice the cells' derate, as do the tiles' coupling SRAMs.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
