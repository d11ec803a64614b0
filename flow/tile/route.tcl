source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/6_cts.odb
read_corner_libraries {slow SS fast FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set reports $design_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# GLOBAL ROUTE
# Signals stay on M2 to M6, the tile's own layers. M2 and M3 carry the
# cells' pin access, so they keep more room in reserve than the layers above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15

pin_access
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_corner_slack
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 15 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack

# ANTENNAS
repair_antennas -iterations 5

# FILL
# Fill and decaps go in before detailed routing, so the router sees the
# decaps' M1 shapes.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose

# DETAILED ROUTE
# Twelve threads, since detailed routing is the longest step and runs
# alone. The count is fixed, so a run repeats exactly.
set_thread_count 12
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set_thread_count 4

check_antennas -report_file $reports/7_antennas.rpt
report_design_area

write_db $design_dir/7_route.odb
