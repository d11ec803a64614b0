# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The coupling macros have a typical Liberty view only, so they take twice
# the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROL
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]

set_input_delay {*}$outside -max 250 $inputs
set_output_delay {*}$outside -max 200 [all_outputs]

# Hold is checked 40 ps harder than the top's registers need, because the
# two clock trees are built apart and only flat timing sees their imbalance.
set_input_delay {*}$outside -min -15 $inputs
set_output_delay {*}$outside -min -45 [all_outputs]
