set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports

# LIBRARIES
# The SRAM macros have one typical view, which serves both corners under the SDC's derates.
foreach flavor {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ising_core

set tiles [get_cells -filter "ref_name == spin_tile" *]
if {[llength $tiles] != 4} {
  puts "FLAT TIMING FAIL: [llength $tiles] spin_tile instances linked, expected 4"
  exit 1
}

# PARASITICS
# The tile's SPEF is read once for each of its instances.
set parasitics [expr {$::env(TOP_SPEF) ne "" && $::env(TILE_SPEF) ne ""}]
if {$parasitics} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
}

# CONSTRAINTS
# Placed netlists have no clock tree yet, so their clocks stay ideal.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# REPORTS
check_setup -verbose -loops > $reports/check_setup.rpt

set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 20 -fields $fields -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields $fields -format full_clock_expanded > $reports/hold.rpt

# The tile edge holds the paths that each level times only against the
# other's abstract.
set edge [get_pins -of_objects $tiles]
report_checks -path_delay max -through $edge -group_path_count 20 -fields $fields -format full_clock_expanded > $reports/edge_setup.rpt
report_checks -path_delay min -through $edge -group_path_count 20 -fields $fields -format full_clock_expanded > $reports/edge_hold.rpt

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return none
  }
  return "[format %.1f [get_property [lindex $paths 0] slack]] ps"
}

proc failing {delay args} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 {*}$args]
}

set setup [worst max]
set hold [worst min]

puts "$mode $corner setup: worst $setup, total [format %.1f [total_negative_slack -max]] ps, [sta::endpoint_violation_count max] endpoints failing"
puts "$mode $corner hold: worst $hold, total [format %.1f [total_negative_slack -min]] ps, [sta::endpoint_violation_count min] endpoints failing"
puts "$mode $corner tile edge setup: worst [worst max -through $edge], [failing max -through $edge] endpoints failing"
puts "$mode $corner tile edge hold: worst [worst min -through $edge], [failing min -through $edge] endpoints failing"

# Drivers without loads, such as unused inputs, carry no parasitics and are counted here too.
if {$parasitics} {
  puts "$mode $corner [exec head -n 1 $reports/annotation.rpt]"
}

# VERDICT
# Without parasitics or a clock tree the figures are estimates, which never pass.
set failures {}
if {[file size $reports/check_setup.rpt]} {
  lappend failures "check_setup: [exec head -n 3 $reports/check_setup.rpt]"
}
if {!$parasitics} {
  lappend failures "no parasitics were read"
}
if {!$::clock_tree_built} {
  lappend failures "clocks are ideal"
}
if {[sta::endpoint_violation_count max] || [sta::endpoint_violation_count min]} {
  lappend failures "timing is not met"
}
foreach failure $failures {
  puts "$mode $corner $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
