source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/8_vt.odb
read_corner_libraries {slow SS fast FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# NET NAMES
# Buffering a port net leaves the name of the port (scan_out[3]) on the
# inner net. A Verilog reader takes that name for the port's bit and sees
# two drivers and a loop, so the inner net is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set inner [$block findNet [$bterm getName]]
  if {$inner ne "NULL" && [$inner getBTerms] eq ""} {
    set name [string map {[ _ ] ""} [$bterm getName]]_inner
    puts "net [$inner getName] renamed $name"
    $inner rename $name
  }
}

# OUTPUTS
# Written before extraction, which drops the router's patches.
write_db $design_dir/final.odb
write_def $design_dir/final.def
write_verilog $design_dir/final.v

# PARASITICS
# The kit has one set of extraction rules. The SPEF is read for each corner
# on its own, or the fast corner keeps the slow corner's annotation.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $design_dir/final.spef
read_spef -corner slow $design_dir/final.spef
read_spef -corner fast $design_dir/final.spef

# REPORTS
set reports $design_dir/reports
file mkdir $reports
report_design_area
report_corner_slack
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
puts "mean clock arrival, slow corner: [format %.1f [mean_clock_arrival core_clk slow]] ps"
puts "mean clock arrival, fast corner: [format %.1f [mean_clock_arrival core_clk fast]] ps"
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/8_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/8_final_hold.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $design_dir/final.png
