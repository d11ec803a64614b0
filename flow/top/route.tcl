set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/corners.tcl
read_top_corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# Signals use M2 to M7, with M1 left to the cells' pins. The tiles' abstracts
# block M1 to M6, so only M7 crosses them. M2 and M3 carry the pin access
# and keep more room in reserve than the layers above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

pin_access
global_route -congestion_report_file $reports/7_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_corner_slack
report_clock_slack 7_global_route
utl::info FLW 55 [format "core_clk registers at %.1f ps against the tiles' registers at %.1f ps, slow corner" \
  [mean_latency [register_pins core_clk] max] [tile_register_arrival]]
# A margin, since sign-off's extraction read one pin 1.3 ps over the slew
# limit that the flow had met.
repair_design -slew_margin 10 -cap_margin 10

# No setup repair here. With pin_access loaded it stopped on a resized
# instance (DRT-9419), and without it the worst path read -283 ps after ten
# passes in 15 minutes, against -100 ps at the start. The misses here come
# from the clock root's long wire (the top's run record).
# Hold gets 20 ps to spare. With 10, one scan input that global routing
# left at +10.1 ps read -1.7 ps once extracted, behind a clock slew buffer.
repair_timing -hold -hold_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack
report_clock_slack 7_repaired

# Detailed routing takes most of the run, so a global route whose register
# paths still miss setup at the slow corner by more than 75 ps stops here.
# Port paths are left to sign-off's port budgets. Overflow has already
# stopped global_route.
set worst [get_property [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -scenes slow -sort_by_slack] 0] slack]
utl::info FLW 51 [format "worst register path at global route: %.1f ps" $worst]
if {$worst < -75} {
  utl::error FLW 50 [format "register paths miss setup by %.1f ps at global route" [expr {-$worst}]]
}

# ANTENNAS
# The kit has no antenna rules, so this checks and repairs nothing unless
# the rules change.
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

write_db $::env(OUTPUT_DB)
