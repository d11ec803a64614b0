set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
read_libraries [design_flavors]
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The kit's scan flops have QN only, like the flops that synthesis maps to, so a swap keeps every polarity.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx\d+_ASAP7_75t_} $master]} {
    utl::error FLW 10 "[$inst getName] is a $master, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(SL|R|L)$} $master -> edge drive flavor]} continue
  set name [$inst getName]
  set nets [lmap term {CLK D QN} {[$inst findITerm $term] getNet}]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor] $name]
  foreach term {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::info FLW 11 "$swapped flops swapped to scan flops"

# PLACEMENT FOR ORDERING
# A quick wirelength placement gives each flop a location to order the chains by.
# Global placement starts afresh in the next stage.
global_placement -skip_nesterov_place

# CHAINS
# One chain per clock domain, ordered in serpentine bands from the south edge.
proc first_stage {flop clock} {
  foreach pin [get_fanin -to [get_pins [$flop getName]/D] -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    foreach source [get_property $pin clocks] {
      if {[get_full_name $source] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

set band [ord::microns_to_dbu 20]
set chains {core_clk 0 axi_clk 1 link_clk 2}
set members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {![dict exists $chains $clock]} {
    utl::error FLW 12 "[$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  dict lappend members $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

dict for {clock index} $chains {
  set order [lmap member [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $clock]]] {lindex $member 2}]

  # The chain ends on the flop nearest its scan output, so that the port path is short. It never
  # ends on a synchronizer's first stage, which would carry a crossing to the scan output.
  set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lsort -integer -index 0 [lmap flop $order {
    lassign [$flop getLocation] x y
    list [expr {abs($x - $port_x) + abs($y - $port_y)}] $flop
  }]]
  set last {}
  foreach candidate $nearest {
    if {![first_stage [lindex $candidate 1] $clock]} {
      set last [lindex $candidate 1]
      break
    }
  }
  if {$last eq {}} {
    utl::error FLW 14 "every $clock flop is a synchronizer's first stage"
  }
  set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set link 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_[incr link]]
      [$flop findITerm QN] connect $net
    }
  }

  # The scan output was tied off in synthesis.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [$tied getBTerms] eq {}} {
    foreach term [$tied getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    if {[$tied getITerms] eq {}} {
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 13 "chain $index ($clock): [llength $order] flops, ends on [[lindex $order end] getName]"
}

write_db $::env(OUTPUT_DB)
