source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/5_place.odb
read_corner_libraries {slow SS fast FF}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M5 at 19, so the builder is given the M5 figures.
set_wire_rc -clock -layer M5

# The builder would put the coupling macros on a tree of their own,
# clocked well before the flops around them. Their clock pins are taken
# off the net here and hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# The builder finds no layout for its dummy loads once two corners are
# loaded (CTS-0118), so the tree is built without them.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# MACRO CLOCK PINS
# Each macro joins the leaf net of the ungated register tree that has a
# flop nearest its clock pin. The pins sit at the macros' outer corners, so
# the spur is still 30 to 70 um long.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDF* [$master getName]]} {
      dict lappend leaves $net [$iterm getInst]
    }
  }
}

foreach pin $macro_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  dict for {net flops} $leaves {
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  $pin connect $nearest
  puts "[[$pin getInst] getName]/clk on [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um from its nearest flop"
}

detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so the clocks propagate and
# the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
puts "mean clock arrival, slow corner: [format %.1f [mean_clock_arrival core_clk slow]] ps"
puts "mean clock arrival, fast corner: [format %.1f [mean_clock_arrival core_clk fast]] ps"
report_corner_slack

# REPAIR
# Hold is repaired with 10 ps to spare inside the tile at both corners.
# The port paths keep their extra 40 ps through the SDC's minimum delays.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set reports $design_dir/reports
file mkdir $reports
report_design_area
report_corner_slack
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/6_cts_hold.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -format full_clock_expanded
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $design_dir/6_cts.odb
