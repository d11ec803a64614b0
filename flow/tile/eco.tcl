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
# The threshold swap after this stage mends setup misses and the slew
# misses of a few drivers without new wire. Only hold and capacitance
# misses, slew misses on more nets, or setup beyond what the swaps gave
# before need new cells, and with them a detailed route of an hour or more.
# The slew misses are counted by net, since the swap works on each net's
# driver and one slow net can miss at several pins.
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]], \
                    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]])}]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set caps [sta::max_capacitance_violation_count]
report_check_types -max_slew -violators > $reports/8_eco_slew.rpt
set slow_nets {}
set slew_report [open $reports/8_eco_slew.rpt]
foreach line [split [read $slew_report] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]
    dict set slow_nets [get_full_name $net] 1
  }
}
close $slew_report
if {[sta::max_slew_violation_count] && ![dict size $slow_nets]} {
  utl::error FLW 70 "slew misses reported, but none read from $reports/8_eco_slew.rpt"
}
set slews [dict size $slow_nets]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins on %d nets miss slew, %d capacitance misses" \
  $setup $hold [sta::max_slew_violation_count] $slews $caps]
if {$hold >= 0 && $setup > -30 && $slews <= 4 && $caps == 0} {
  puts "no repair needed before the threshold swap, so the routed database passes unchanged"
  write_db $design_dir/8_eco.odb
  exit
}

# SNAPSHOT
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
report_corner_slack

# LEGALIZE
# Cells that repair left alone are locked, so that only new and resized
# cells move, and the rest of the routing stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "cells changed or added: [dict size $touched], nets to reroute: $rerouted"

global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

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
