source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/7_route.odb
read_corner_libraries {slow SS fast FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The SPEF is read for each corner on its own, or the fast corner keeps the
# slow corner's annotation.
read_spef -corner slow $design_dir/7_route.spef
read_spef -corner fast $design_dir/7_route.spef

set reports $design_dir/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.15

report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NEED
# The threshold swap after this stage mends setup misses without new wire.
# Hold, slew and capacitance misses and setup beyond what the swaps gave
# before need new cells, and with them a detailed route. A swap of the
# driver did not take in slew misses of 339 to 352 ps at the far pins of
# one net, which came from its wire.
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]], \
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup $hold $slews $caps]
if {$hold >= 0 && $setup > -30 && $slews == 0 && $caps == 0} {
  puts "no repair needed before the threshold swap, so the routed database passes unchanged"
  write_db $design_dir/8_eco.odb
  exit
}

# SNAPSHOT
set block [ord::get_db_block]
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
report_corner_slack

# LEGALIZE
# Cells that repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "cells added or resized: $changed"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# REROUTE
# Every signal wire is destroyed, and the block is routed again from the
# guides that the route stage stored and the incremental global route
# updated. Incremental detailed routes stopped three times on DRT-1231 at
# the scan enable of one flop that repair had not touched, with fill placed
# afresh, with fill put back and with the neighbours' nets rerouted. Their
# first passes took as long as a route from the guides does.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "wires destroyed: $rerouted"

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
  -output_drc $reports/8_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set_thread_count 4

check_antennas -report_file $reports/8_eco_antennas.rpt
report_design_area

write_db $design_dir/8_eco.odb
