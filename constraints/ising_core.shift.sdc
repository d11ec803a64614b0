# CLOCKS
# Every clock shifts at 10 ns from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical Liberty view only, so they take twice the
# cells' derate. The tiles' coupling macros count in flat timing.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# TEST CONTROL
# Shift mode: every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester drives each reset straight from its pin, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {s_axi_* core_irq}]

source /opt/signoff/sdc.tcl

# PORTS BY CLOCK
# Chain 1 shifts on axi_clk and chain 2 on link_clk, with the ports of their
# domains. The resets are timed as data, since test_mode bypasses their
# synchronizers.
set axi_ports [get_ports {s_axi_* axi_rst_n scan_in[1] scan_out[1]}]
set link_ports [get_ports {link_rx_* link_tx_* link_rst_n scan_in[2] scan_out[2]}]
set clocks_and_controls [get_ports {core_clk axi_clk link_clk scan_en test_mode}]
set core_ports [delete_from_list [all_inputs] [concat $axi_ports $link_ports $clocks_and_controls]]
set core_ports [concat $core_ports [delete_from_list [all_outputs] [concat $axi_ports $link_ports]]]
foreach {clock ports} [list core_clk $core_ports axi_clk $axi_ports link_clk $link_ports] {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# LINK_CLK AND CORE_CLK CROSSINGS
# The two clocks are unrelated and meet only at the first stage of a
# bit_synchronizer (Gray pointers, reset handshakes, overflow toggle).
proc first_stages {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[regexp {_sync[./]first_stage[^/]*/D$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  # An empty list would widen the exceptions below to every path of the clock.
  if {![llength $pins]} {
    error "no bit_synchronizer first stage clocked by $clock"
  }
  return $pins
}

# Bound each crossing to 1 ns as in the functional mode, so that the bits of
# a Gray pointer land within one cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [first_stages core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stages link_clk]

# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks link_clk] -to [first_stages core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [first_stages link_clk]
