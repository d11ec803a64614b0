source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common clock_trim.tcl]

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
# Each macro gets a buffer of its own beside its clock pin, fed from the
# net one level above the register leaf with the flop nearest that pin. A
# macro pin of 25 fF on a register leaf slowed that leaf's clock edges past
# the slew limit, and a buffer shared by far-apart macros clocked them late.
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
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set name [[$pin getInst] getName]
  $pin connect $parent
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name [string map {/ _} $name]_clock_buffer
  puts "$name/clk on its own buffer from [$parent getName], [format %.1f [expr {$best / double($dbu)}]] um from the nearest flop"
}
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so the clocks propagate and
# the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# GATED LEAVES
# The builder's delay buffers leave some leaves that feed only clock gates
# late, and the registers behind their gates were clocked up to 56 ps after
# the mean. The buffer of such a leaf is taken out, so that its gates hang
# on the net above it, where that brings the registers nearer the mean.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        lappend found [string map {\\ {}} [[$iterm getInst] getName]]/CLK
      }
    }
  }
  return $found
}

set gate_leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set gates {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
      incr others
    } elseif {[string match ICG* $master]} {
      lappend gates [$iterm getInst]
    } else {
      incr others
    }
  }
  set driver [$net getFirstOutput]
  if {[llength $gates] && !$others && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set gate_leaves [$net getName] $gates
  }
}

set port_pins [port_register_pins]
proc plain_offsets {pins} {
  set plain {}
  dict for {name offset} [port_offsets core_clk $pins] {
    dict set plain [string map {\\ {}} $name] $offset
  }
  return $plain
}

proc leaf_mean {offsets gates} {
  set sum 0.0
  set count 0
  foreach gate $gates {
    foreach pin [gated_registers $gate] {
      if {[dict exists $offsets $pin]} {
        set sum [expr {$sum + [dict get $offsets $pin]}]
        incr count
      }
    }
  }
  expr {$count ? $sum / $count : "none"}
}

set offsets [plain_offsets $port_pins]
set before [offset_summary $offsets 50]
set late {}
dict for {name gates} $gate_leaves {
  set mean [leaf_mean $offsets $gates]
  if {$mean ne "none"} {
    lappend late [list $name $mean]
  }
}
if {![llength $late]} {
  utl::error FLW 65 "no port register found behind the clock gates' leaves"
}
foreach item [lsort -real -decreasing -index 1 $late] {
  lassign $item name mean
  if {$mean < 35} break
  set gates [dict get $gate_leaves $name]
  set leaf [$block findNet $name]
  set buffer [[$leaf getFirstOutput] getInst]
  set parent [[$buffer findITerm A] getNet]
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
  }
  [$buffer findITerm A] disconnect
  estimate_parasitics -placement
  set trial [plain_offsets $port_pins]
  set after [offset_summary $trial 50]
  set moved [leaf_mean $trial $gates]
  if {abs($moved) < abs($mean) && [lindex $after 0] <= [lindex $before 0] && [lindex $after 1] <= [lindex $before 1]} {
    utl::info FLW 64 [format "%s taken out, its %d gates' registers from %.1f to %.1f ps, worst port register %.1f ps from the mean" \
      [$buffer getName] [llength $gates] $mean $moved [lindex $after 1]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set offsets $trial
    set before $after
  } else {
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $leaf
    }
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
  }
}
set values [lsort -real [dict values $offsets]]
utl::info FLW 63 [format "core_clk port registers from %.1f to %.1f ps of the mean" [lindex $values 0] [lindex $values end]]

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
