source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]
source [file join [file dirname [info script]] .. common fanout.tcl]

read_db $design_dir/4_scan.odb
read_slow_libraries
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# GLOBAL PLACEMENT
# Synthesis buffers are stripped, because they were placed by no one.
remove_buffers

# The target is near the tile's own cell density (0.41 of the free area),
# so that each spin group spreads under its own macros instead of crowding
# toward the pins.
set density 0.5
global_placement -skip_io -density $density

set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_signal_pins [expr {$die_height * 2 / 3}] $die_height

# SCAN CHAINS
# The flops are split west to east into four chains of equal length. Each
# runs as a serpentine over bands of 5 um from north to south, so that a
# chain stays in one quarter of the tile. Every flop is on core_clk.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set chains 4
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set band [expr {5 * $dbu}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend order [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output. Its tie cell goes once nothing else uses it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $driver
  }
  puts "scan chain $chain: [llength $order] flops"
}

# HIGH-FANOUT INPUTS
# The synchronous reset and the scan enable reach every flop.
foreach input [all_inputs -no_clocks] {
  set port [get_full_name $input]
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 100} {
    build_fanout_tree $port 20 BUFx6f_ASAP7_75t_R
  }
}

global_placement -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set reports $design_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/5_place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $design_dir/5_place.png

write_db $design_dir/5_place.odb
