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

# Fill is taken out for the repair and put back where it stood, except
# under new or moved cells, so that the router meets the decaps' M1 shapes
# it already routed round. The first pass still left 375 violations, as
# with fill placed afresh.
set fill_before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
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
# NEIGHBOURS
# An ECO's route stopped on DRT-1231 at the scan enable of a flop beside a
# new cell, a pin that repair had not touched. The wires of every net on
# the cells within a row and 2 um of a new or moved cell are destroyed as
# well. This did not clear that stop, which comes from the pin's access,
# not from wires, and is left for the next change of this stage.
set near {}
set dbu [$block getDbUnitsPerMicron]
set margin_x [expr {2 * $dbu}]
set margin_y [expr {round(0.27 * $dbu)}]
foreach name [dict keys $touched] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[dict exists $touched [$inst getName]]} continue
  set box [$inst getBBox]
  foreach area $near {
    lassign $area x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
      incr neighbours
      break
    }
  }
}
puts "cells changed or added: [dict size $touched], neighbours: $neighbours, nets to reroute: $rerouted"

global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# FILL
# Fill and decaps go in before detailed routing, so the router sees the
# decaps' M1 shapes.
set boxes {}
foreach name [dict keys $touched] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# filler_placement takes fill cells for empty space, so the cells that
# stood under new cells are put back by hand, each gap left beside them
# filled from the widest fill cell down.
set fill_masters {}
foreach master {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
  lappend fill_masters [[ord::get_db] findMaster $master]
}
# The old places of moved or resized cells are filled as well.
set vacated {}
foreach name [dict keys $touched] {
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location orient
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  lappend vacated [list ${name}_vacated $master $location $orient]
}
set restored 0
set gaps 0
foreach fill [concat $fill_before $vacated] {
  lassign $fill name master location orient
  lassign $location x y
  set cell [[ord::get_db] findMaster $master]
  set x_max [expr {$x + [$cell getWidth]}]
  set y_max [expr {$y + [$cell getHeight]}]
  set covers {}
  foreach box $boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
      lappend covers [list $box_x $box_x_max]
    }
  }
  if {![llength $covers] && [string match *_vacated $name]} {
    set covers [list [list $x $x]]
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  set start $x
  foreach cover [concat [lsort -integer -index 0 $covers] [list [list $x_max $x_max]]] {
    lassign $cover cover_x cover_x_max
    while {$start < min($cover_x, $x_max)} {
      foreach filler $fill_masters {
        if {$start + [$filler getWidth] <= min($cover_x, $x_max)} break
      }
      set inst [odb::dbInst_create $block $filler ${name}_gap_[incr gaps]]
      $inst setOrient $orient
      $inst setLocation $start $y
      $inst setPlacementStatus PLACED
      set start [expr {$start + [$filler getWidth]}]
    }
    set start [expr {max($start, $cover_x_max)}]
  }
}
puts "fill cells put back: $restored of [llength $fill_before], $gaps more in the gaps beside new cells"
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
