set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
read_libraries [design_flavors]
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL PLACEMENT
# test_mode is held at 0 by case analysis, and buffer_ports and
# repair_design pass such a net by. It is let free until the wires are
# repaired, so that its three far-apart loads get a port buffer and
# repeaters like any other input.
unset_case_analysis [get_ports test_mode]
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -density 0.6

# TILE RESET REGISTER
# With TOP_TILE_RESET_AT_PINS set, the register of the tiles' reset and the
# cells between it and the tiles move to the middle of the four tiles' reset
# pins, in the channel crossing. The placer put them at the die's left edge
# beside the core reset synchronizer, 155 um from the pins, and in release
# 1.4's first placement that wire missed setup into the tiles by 99 ps at
# global route. Detailed placement moves them to the nearest free sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(TOP_TILE_RESET_AT_PINS)] && $::env(TOP_TILE_RESET_AT_PINS)} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spin_tile"} {
      lappend pins [$inst findITerm core_rst_n]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set middle_x [expr {$sum_x / [llength $pins]}]
  set middle_y [expr {$sum_y / [llength $pins]}]
  set net [[lindex $pins 0] getNet]
  set moved {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    $driver setLocation $middle_x $middle_y
    lappend moved [$driver getName]
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} break
    set net NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  utl::info FLW 24 [format "tile reset cells at %.1f %.1f um: %s" \
    [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] [join $moved]]
}
estimate_parasitics -placement

# TILE OUTPUTS
# A tile output whose loads lie more than 25 um from its pin gets a buffer
# beside the pin. The tile's view drives the top's wire with the slew of
# its own output cell, and one such wire of 54 um missed the slew limit.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spin_tile"} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    lassign [$term getAvgXY] found pin_x pin_y
    set far 0
    set loads {}
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > 25 * $dbu} {
        set far 1
      }
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    if {!$far || [llength [[$term getNet] getBTerms]]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name [$inst getName]_output_[incr count]
  }
}
utl::info FLW 22 "$count tile outputs buffered at their pins"
estimate_parasitics -placement

# REPAIR
# Long wires are split whatever their estimated slew. A 143 um wire that
# placement's repair had left to one BUFx2 missed the slew limit by 51 ps
# once routed.
repair_design -max_wire_length 80
set_case_analysis 0 [get_ports test_mode]

# SPARE RELEASE TIES
# Each release bit's tie gets a tie of the other value on its spot, left
# open, so that a metal-only change can set the bit. Detailed placement
# moves the spare to the nearest free site. A top without release bits
# gets none.
set spares 0
foreach tie [$block getInsts] {
  if {![regexp {release_bits.*\.u_bit/(high|low)\.u_tie$} [$tie getName] -> kind]} continue
  set spare_kind [expr {$kind eq "high" ? "low" : "high"}]
  set master [[ord::get_db] findMaster [expr {$kind eq "high" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]]
  set spare [odb::dbInst_create $block $master [regsub {(high|low)\.u_tie$} [$tie getName] "spare_$spare_kind.u_tie"]]
  $spare setLocation {*}[$tie getLocation]
  $spare setPlacementStatus PLACED
  incr spares
}
if {$spares} {
  global_connect
}
utl::info FLW 23 "$spares spare release ties placed"

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_design_area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 20 [format "utilization %.1f%% of the core, cells %.1f%% of the area outside macros" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

foreach clock {core_clk axi_clk link_clk} {
  set worst 1e9
  set total 0.0
  set endpoints 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr endpoints
    }
  }
  utl::info FLW 21 [format "%s setup at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $endpoints]
  report_checks -path_group $clock -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_place_$clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_checks -unconstrained -path_delay max -group_path_count 20 -format end > $reports/5_place_unconstrained.rpt

write_db $::env(OUTPUT_DB)
source [file dirname [info script]]/picture.tcl
