# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name link_clk -period 1600 [get_ports link_clk]

# The AXI clock is the core clock divided by two in the die's clock unit. It
# is declared on its own port from the same origin, so paths between the two
# are timed as synchronous.
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -setup 48 [get_clocks link_clk]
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
# The flow builds and repairs the functional design, so every reset is
# released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {s_axi_* core_irq}]

source /opt/signoff/sdc.tcl

# LINK_CLK PORTS
set outside [at_mean_arrival link_clk]
set inputs [get_ports {link_rx_valid link_rx_data[*] link_tx_credit}]
set outputs [get_ports {link_rx_credit link_tx_valid link_tx_data[*]}]
set_input_delay {*}$outside -max 720 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 720 $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI_CLK PORTS
set outside [at_mean_arrival axi_clk]
set inputs [get_ports -filter "direction == input" s_axi_*]
set outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# CORE_CLK SIDEBAND
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 [get_ports core_run]
set_input_delay {*}$outside -min 0 [get_ports core_run]
set_output_delay {*}$outside -max 450 [get_ports core_irq]
set_output_delay {*}$outside -min 0 [get_ports core_irq]

# SCAN PORTS
# Chain 1 shifts on axi_clk, chain 2 on link_clk, the others on core_clk. The
# chains carry nothing in this mode and are budgeted only so that no endpoint
# is left unconstrained. A core chain's scan_out leaves a tile 650 ps after
# the tile's clock pin at SS and then crosses the array to the south edge,
# so the core chains get an outside share of 100 ps only.
set axi_chain [get_ports {scan_in[1] scan_out[1]}]
set link_chain [get_ports {scan_in[2] scan_out[2]}]
set core_chains [delete_from_list [get_ports {scan_in[*] scan_out[*]}] [concat $axi_chain $link_chain]]
foreach {clock chains budget} [list core_clk $core_chains 100 axi_clk $axi_chain 1000 link_clk $link_chain 800] {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $chains]
  set outputs [get_ports -filter "direction == output" $chains]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# SCAN ENABLE
# The scan enable is left free, so that the flow repairs hold on the shift
# paths as well. It changes only between shift and capture, which run at the
# 100 MHz shift rate, so its paths are bounded at three core periods rather
# than timed at one. It comes from the tester and not from core_clk, so the
# bound ignores clock latency and holds for the link clock domain too.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_en]
# Hold has no meaning from core_clk to the unrelated link clock.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks link_clk]

# RESETS
# Each reset pin is asserted asynchronously and released through a two-flop
# synchronizer. Bound its wire to the synchronizer to one core period.
set resets [get_ports {core_rst_n axi_rst_n link_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets

# In shift, test_mode hands each reset to the tester, who releases it as
# data on its clock, so removal at the synchronizer pins is timed here too
# and the flow buffers those pins.
foreach {port clock} {core_rst_n core_clk axi_rst_n axi_clk link_rst_n link_clk} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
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

# Bound each crossing to one core period, so that the bits of a Gray pointer
# land within one cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [first_stages core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [first_stages link_clk]

# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks link_clk] -to [first_stages core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [first_stages link_clk]
