set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/port_nets.tcl
read_top_corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set design [file dirname $::env(INPUT_DB)]

# OUTPUTS
# Written before extraction, which drops the router's patches.
rename_port_named_nets $block
write_db $design/final.odb
write_def $design/final.def
write_verilog $design/final.v

# PARASITICS
# The kit has one set of extraction rules. The SPEF is read for each corner
# on its own, or the fast corner keeps the slow corner's annotation.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design/final.spef
read_spef -corner slow $design/final.spef
read_spef -corner fast $design/final.spef

# REPORTS
set reports $::env(REPORTS_DIR)
report_design_area
report_corner_slack
report_clock_slack final
foreach scene {slow fast} {
  report_clock_skew -scenes $scene
  report_clock_latency -include_internal_latency -scenes $scene
  foreach clock {core_clk axi_clk link_clk} {
    utl::info FLW 60 [format "%s mean arrival at %s: %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/8_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.rpt

# PICTURE
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $design/final.png
