set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/clock_trim.tcl
read_top_corners
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREES
# The platform estimates clock wires at 51 ohm/um, while the trees are
# routed on M5 at 19, so the builder is given the M5 figures.
set_wire_rc -clock -layer M5

# The builder would put the memories and the tiles on a macro tree of their
# own, mixed with the clock gates and balanced to the tiles' largest
# insertion delay, which gave the top's registers 840 ps of latency. The
# memories and the tiles are taken off here. The memories are hung on the
# register tree of their clock, and the tiles get a trunk of their own.
set memory_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
    if {[[$inst getMaster] getName] eq "spin_tile"} {
      lappend tile_pins $term
    } else {
      lappend memory_pins [list $term [[lindex [[$term getNet] getBTerms] 0] getName]]
    }
    $term disconnect
  }
}

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# MEMORY CLOCK PINS
# Each memory clock pin joins the ungated leaf net of its clock that has a
# flop nearest the pin. The map's clock pin sits at its north end, far from
# any flop, so a spur longer than 30 um gets a buffer at that flop. The long
# wire then loads the buffer and not the leaf.
proc leaf_nets {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        dict lappend leaves $net [$term getInst]
      }
    }
  }
  return $leaves
}

set spurs {}
foreach memory_pin $memory_pins {
  lassign $memory_pin term clock
  lassign [$term getAvgXY] found x y
  set nearest ""
  dict for {net flops} [leaf_nets $clock] {
    foreach flop $flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
        set spur_start [list [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}]]
      }
    }
  }
  $term connect $nearest
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  utl::info FLW 41 [format "%s on %s, %.1f um from its nearest flop" $name [$nearest getName] [expr {$best / double($dbu)}]]
  if {$best > 30 * $dbu} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name] -location $spur_start \
      -buffer_name [string map {/ _} [[$term getInst] getName]]_clock_buffer]
    lappend spurs [list [sta::sta_to_db_inst $buffer] $name $clock]
  }
}

# CORE_CLK ROOT
# -repair_clock_nets laid repeaters on the straight line from the core_clk
# port to the register and gate trees, and that line crosses a tile. Routed
# round the tile, the wire came out 70 ps slower than its estimate and left
# every register of the top late against the tiles. The repeaters are
# removed here, and the trees take core_clk from the array centre, behind
# the tiles' trunk, along the channel.
proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

# The repeaters are the chain of buffers with one load each from the port
# to the first net that branches, whose loads are the tree roots.
set port_net [[$block findBTerm core_clk] getNet]
set repeaters {}
set net $port_net
while {[llength [set loads [input_terms $net]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 56 "core_clk reaches [$inst getName] before it branches"
  }
  lappend repeaters $inst
  set net [[$inst findITerm Y] getNet]
}
if {![llength $repeaters]} {
  utl::error FLW 57 "no repeater found between the core_clk port and its tree roots"
}
foreach term [input_terms $net] {
  $term disconnect
  $term connect $port_net
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  utl::info FLW 52 "[$inst getName] removed from the core_clk root"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set root_terms [input_terms $port_net]

# TILE TRUNK
# Two buffers take core_clk from its port at the foot of the channel up to
# the array centre, where every tile has its clock pin, and a buffer beside
# each pin drives that tile. Without the last buffers the four pin spurs
# gave the tile pins 290 ps of slew at SS.
set x 0
set y 0
foreach term $tile_pins {
  $term connect $port_net
  lassign [$term getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x / double($dbu) / [llength $tile_pins]}]
  set y [expr {$y + $pin_y / double($dbu) / [llength $tile_pins]}]
}
set centre [list $x $y]

# REGISTER BRANCH
# From the centre, a repeater every 50 um runs west along the channel to
# the root loads of the register and gate trees. A root buffer that lies
# off the channel is moved onto it at its own x, so that no branch wire
# has to find its way round a tile.
set spacing 50.0
set branch {}
foreach term $root_terms {
  set inst [$term getInst]
  lassign [$term getAvgXY] found load_x load_y
  set load_x [expr {$load_x / double($dbu)}]
  if {abs($load_y / double($dbu) - $y) > 30} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 54 "[$inst getName] lies off the channel and is not a buffer"
    }
    lassign [$inst getLocation] inst_x
    $inst setLocation $inst_x [expr {round($y * $dbu)}]
    utl::info FLW 53 [format "%s moved onto the channel at x %.1f um" [$inst getName] $load_x]
  }
  lappend branch [list $load_x [get_pins [$inst getName]/[[$term getMTerm] getName]]]
}
set west [tcl::mathfunc::min {*}[lmap item $branch {lindex $item 0}]]
set stops {}
for {set stop [expr {$x - $spacing}]} {$stop > $west + $spacing / 2} {set stop [expr {$stop - $spacing}]} {
  set stops [linsert $stops 0 $stop]
}
set count 0
foreach stop $stops {
  set loads {}
  set rest {}
  foreach item $branch {
    if {[lindex $item 0] < $stop + $spacing / 2} {
      lappend loads [lindex $item 1]
    } else {
      lappend rest $item
    }
  }
  if {![llength $loads]} continue
  set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location [list $stop $y] \
    -buffer_name core_clk_branch_[incr count] -load_pins $loads]
  set branch [linsert $rest 0 [list $stop [get_pins -of_objects $repeater -filter "direction == input"]]]
}
set register_roots [lmap item $branch {lindex $item 1}]

set tile_loads [lmap term $tile_pins {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
set centre_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $centre -buffer_name core_clk_tile_trunk_2 \
  -load_pins [concat $tile_loads $register_roots]]
set tile_roots {}
foreach term $tile_pins {
  lassign [$term getAvgXY] found pin_x pin_y
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name core_clk_[[$term getInst] getName] -load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
  lappend tile_roots [get_pins -of_objects $buffer -filter "direction == input"]
}
# A branch buffer of their own keeps the tiles' wires off the centre net,
# so that delays ahead of either branch leave the other's arrival alone.
set tile_branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $centre -buffer_name core_clk_tile_branch \
  -load_pins $tile_roots]
set tile_roots [get_pins -of_objects $tile_branch -filter "direction == input"]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 2.0}]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $port_location -buffer_name core_clk_tile_trunk_1 \
  -load_pins [get_pins -of_objects $centre_buffer -filter "direction == input"]

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# SPURS
# A spur still clocks its memory later than the registers of its clock, so
# its buffer moves up the tree a level at a time while that brings the
# memory's clock earlier. Higher nets lie farther away, so it stops where
# the longer wire costs more than the buffer level it skips.
foreach spur $spurs {
  lassign $spur buffer pin clock
  set target [mean_latency [register_pins $clock] max]
  set input [$buffer findITerm A]
  set levels 0
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  while {$arrival > $target} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [$input getNet]
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival >= $previous} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set arrival $previous
      break
    }
    incr levels
  }
  utl::info FLW 49 [format "%s %d levels up, clocked at %.1f ps against %.1f ps, slow corner" \
    $pin $levels $arrival $target]
}

# ROOT DELAYS
# delay_root puts delay buffers at one place ahead of the given loads while
# one of the given cells brings the mean late arrival at the registers
# nearer the target. Two cells of about 31 and 22 ps at SS give finer steps
# than one, whose whole steps had overshot the target by 13 ps.
proc delay_root {loads registers target location name cells} {
  set count 0
  set latency [mean_latency $registers max]
  while {$latency < $target} {
    set best ""
    foreach cell $cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
        -buffer_name ${name}_trial]
      estimate_parasitics -placement
      set trial [mean_latency $registers max]
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
      if {abs($trial - $target) < abs($latency - $target) && ($best eq "" || abs($trial - $target) < abs($best_latency - $target))} {
        set best $cell
        set best_latency $trial
      }
    }
    if {$best eq ""} break
    set buffer [insert_buffer -buffer_cell $best -load_pins $loads -location $location \
      -buffer_name ${name}_[incr count]]
    estimate_parasitics -placement
    set latency [mean_latency $registers max]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return $count
}

# The top's registers are clocked with the tiles' registers. Whichever side
# is early gets delay buffers at the array centre, on the register branch or
# on the tiles' branch. Global routing made the register tree 25 ps slower
# against the tiles than its estimate here (the top's run record), so the
# tiles are set that much later.
set allowance 25.0
set core_pins [register_pins core_clk]
set tile_clock_pins [lmap tile [get_cells -filter "ref_name == spin_tile" *] {get_pins [get_full_name $tile]/core_clk}]
set tile_tree [expr {[tile_register_arrival] - [mean_latency $tile_clock_pins max]}]
set registers [mean_latency $core_pins max]
utl::info FLW 48 [format "core_clk registers %.1f ps against the tiles' registers %.1f ps, slow corner" \
  $registers [tile_register_arrival]]
if {$registers + $allowance < [tile_register_arrival]} {
  set count [delay_root $register_roots $core_pins [expr {[tile_register_arrival] - $allowance}] $centre core_clk_delay {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R}]
  utl::info FLW 43 "$count delay buffers at the core_clk register root"
} else {
  set count [delay_root $tile_roots $tile_clock_pins [expr {$registers + $allowance - $tile_tree}] $centre core_clk_tile_delay {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R}]
  utl::info FLW 43 "$count delay buffers on the tiles' branch"
}

# AXI_CLK
# axi_clk and core_clk are timed as synchronous at the AXI slave, so the
# small axi_clk tree is delayed to core_clk's mean latency at the core
# registers that exchange data with the slave. A chain of BUFx2 cells alone
# left axi_clk 56 ps early at the fast corner, since its delay is all gate
# while core_clk's is half wire. axi_clk therefore first runs up a trunk
# about as long as core_clk's, from its port to the height of the array
# centre and back, and the rest is made up by buffers of the tree's own cell.
set slave_pins {}
foreach {from to end} {axi_clk core_clk endpoint core_clk axi_clk startpoint} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} continue
    set register [get_cells -of_objects [get_property $path $end]]
    if {[[[ord::get_db] findMaster [get_property $register ref_name]] isBlock]} continue
    lappend slave_pins [get_pins [get_full_name $register]/CLK]
  }
}
set slave_pins [lsort -unique $slave_pins]
set axi_pins [register_pins axi_clk]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set axi_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 2.0}]]
set axi_roots [get_pins -of_objects [get_nets [[[$block findBTerm axi_clk] getNet] getName]] -filter "direction == input"]
set axi_top [list [lindex $axi_location 0] [lindex $centre 1]]
set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $axi_roots -location $axi_location \
  -buffer_name axi_clk_trunk_3]
foreach {location name} [list $axi_top axi_clk_trunk_2 $axi_location axi_clk_trunk_1] {
  set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $location -buffer_name $name \
    -load_pins [get_pins -of_objects $trunk -filter "direction == input"]]
}
estimate_parasitics -placement
set count [delay_root $axi_roots $axi_pins [mean_latency $slave_pins max] $axi_location axi_clk_delay {BUFx12f_ASAP7_75t_R}]
utl::info FLW 43 "$count delay buffers at the axi_clk root"

detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The SDC is read again with the trees built, so the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc report_clock_balance {} {
  global slave_pins axi_pins
  foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -include_internal_latency -scenes $scene
    foreach clock {core_clk axi_clk link_clk} {
      utl::info FLW 44 [format "%s mean arrival at %s: %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
    }
  }
  foreach {side scene} {max slow min fast} {
    set core [mean_latency $slave_pins $side]
    set axi [mean_latency $axi_pins $side]
    utl::info FLW 45 [format "AXI slave at %s: core_clk %.1f ps, axi_clk %.1f ps, skew %.1f ps" \
      $scene $core $axi [expr {$axi - $core}]]
  }
  utl::info FLW 55 [format "core_clk registers at %.1f ps against the tiles' registers at %.1f ps, slow corner" \
    [mean_latency [register_pins core_clk] max] [tile_register_arrival]]
  foreach tile [get_cells -filter "ref_name == spin_tile" *] {
    set pin [get_pins [get_full_name $tile]/core_clk]
    utl::info FLW 46 [format "%s at %.1f ps slow, %.1f ps fast, ahead of the tile's own tree" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# CLOCK TRIM
# The routed top had one port register 62 ps early and two clock pins over
# the TT slew limit, both on long leaf wires.
foreach clock {core_clk axi_clk link_clk} {
  trim_port_skew $clock 35
}
mend_clock_slew 65
detailed_placement
estimate_parasitics -placement

report_clock_balance
report_corner_slack
report_clock_slack 6_cts_before_repair

# REPAIR
# Hold is repaired with 15 ps to spare at both corners, for the routing
# still to come and for the tiles' edges, which only flat timing shows.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_design_area
report_clock_balance
report_corner_slack
report_clock_slack 6_cts
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt

write_db $::env(OUTPUT_DB)
