read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set database [ord::get_db]
set core_id_address 0xC08C
set core_id 0x10040101

# REGISTERS AND NETS BY NAME
# Registers keep the RTL's names, with the synthesis suffix after a dollar.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_axi/[a-z_]+)(\\\[([0-9]+)\\\])?\$_} [$inst getName] -> base - index]} {
    dict set registers [expr {$index eq "" ? $base : "$base\[$index\]"}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name not found"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc above_m1 {layer} {
  expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && [$layer getName] ni {M1 V0}}
}

# A new cell goes under the released wiring, so its master may have shapes
# on M1 only. NAND3x2, for one, joins its fingers on M2.
proc master {name} {
  set master [$::database findMaster $name]
  if {$master eq "NULL"} {
    error "master $name not found"
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[above_m1 [$box getTechLayer]]} {
          error "master $name has shapes on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[above_m1 [$box getTechLayer]]} {
      error "master $name has an obstruction on [[$box getTechLayer] getName]"
    }
  }
  return $master
}

# The flops have QN only. The stored value's polarity at a port is the
# parity of the inverters between QN and the port.
proc inversions_to_port {net port} {
  set count 0
  while {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $port] < 0} {
    set next ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
            if {$kind eq "INV"} {
              incr count
            }
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "no buffer path from [$net getName] to $port"
    }
    set net $next
  }
  return $count
}

# The smallest inverted net of the AXI reset tree inside the AXI slave.
proc reset_active_net {} {
  set best ""
  set nets [list [list [named_net axi_reset_n] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    if {$parity && [string match u_axi/* [$net getName]]} {
      if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
        set best $net
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$kind eq "INV" ? !$parity : $parity}]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no inverted AXI reset net in u_axi"
  }
  return $best
}

# PATCH RECORD
set patch_nets {}
set new_nets {}
set added_cells {}
set spare_cells {}
set added_fill {}
set removed_fill {}

proc touch {net} {
  if {[lsearch -exact $::patch_nets [$net getName]] < 0} {
    lappend ::patch_nets [$net getName]
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  lappend ::new_nets $name
  return $net
}

# FREE SITES
# Fill cells by row, in order of x. A new cell takes a run of abutting fill
# cells of exactly its width where one lies near its loads, else a longer run
# whose rest is filled again.
set fill_rows {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y cells} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set refill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend refill_masters [master ${name}_ASAP7_75t_R]
}
set refill_count 0

proc find_run {width target_x target_y} {
  set best {}
  set best_cost {}
  foreach exact {1 0} {
    dict for {y cells} $::fill_rows {
      set dy [expr {abs($y - $target_y)}]
      if {$dy > 6000} continue
      set count [llength $cells]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $cells $first] x0
        set end $x0
        for {set last $first} {$last < $count} {incr last} {
          lassign [lindex $cells $last] x w
          if {$x != $end} break
          set end [expr {$x + $w}]
          if {$end - $x0 >= $width} break
        }
        if {$last >= $count || $end - $x0 < $width} continue
        if {$exact && $end - $x0 != $width} continue
        set cost [expr {abs($x0 + $width / 2 - $target_x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $y $first $last $x0 $end]
        }
      }
    }
    if {[llength $best] && $best_cost < 4000} {
      return $best
    }
  }
  if {![llength $best]} {
    error "no free run of width $width near $target_x $target_y"
  }
  return $best
}

proc place_cell {name master_name target_x target_y {kind added_cells}} {
  set master [master $master_name]
  set width [$master getWidth]
  lassign [find_run $width $target_x $target_y] y first last x0 end
  set cells [dict get $::fill_rows $y]
  set orient [[lindex [lindex $cells $first] 2] getOrient]
  foreach cell [lrange $cells $first $last] {
    set fill [lindex $cell 2]
    lappend ::removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set ::fill_rows $y [lreplace $cells $first $last]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  lappend ::$kind $name
  set x [expr {$x0 + $width}]
  foreach refill $::refill_masters {
    while {$end - $x >= [$refill getWidth]} {
      set fill [odb::dbInst_create $::block $refill core_id_fill_[incr ::refill_count]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend ::added_fill [$fill getName]
      set x [expr {$x + [$refill getWidth]}]
    }
  }
  if {$x != $end} {
    error "run at $x0 $y not refilled"
  }
  return $inst
}

# Centre of the pins that a new cell will join.
proc centre {args} {
  set xs {}
  set ys {}
  foreach term $args {
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $term connect $net
  touch $net
}

# Places a gate by the first pins of its input nets, unless given a target, and
# connects it. Gates take their output net's name with _gate, since Yosys
# reads no cell and net of one name.
proc add_gate {name master_name output_net inputs {target {}}} {
  if {![llength $target]} {
    set terms {}
    foreach {pin net} $inputs {
      lappend terms {*}[lrange [$net getITerms] 0 0]
    }
    set target [centre {*}$terms]
  }
  set inst [place_cell ${name}_gate $master_name {*}$target]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  connect $inst Y $output_net
  return $inst
}

# ADDRESS DECODE
# request_address holds the outstanding access's word address. QN is the
# inverse of each bit, so a one bit of the address needs a NOR.
set address_terms {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_axi/request_address\[$bit\]"]
  dict set address_terms $bit [pin_net $flop QN]
}
set zero_bits {}
set one_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {($core_id_address >> $bit) & 1} {
    lappend one_bits $bit
  } else {
    lappend zero_bits $bit
  }
}
set target [centre {*}[lmap bit [dict keys $address_terms] {[register "u_axi/request_address\[$bit\]"] findITerm QN}]]

proc qn_inputs {bits pins} {
  set inputs {}
  foreach bit $bits pin $pins {
    lappend inputs $pin [dict get $::address_terms $bit]
  }
  return $inputs
}

set decode_nets {}
set groups [list \
  AND4x1 [lrange $zero_bits 0 3] {A B C D} \
  AND4x1 [lrange $zero_bits 4 7] {A B C D} \
  AND3x1 [lrange $zero_bits 8 10] {A B C} \
  NOR3x1 [lrange $one_bits 0 2] {A B C} \
  NOR2x1 [lrange $one_bits 3 4] {A B}]
set index 0
foreach {cell bits pins} $groups {
  if {[llength $bits] != [llength $pins]} {
    error "address $core_id_address does not fit the decode"
  }
  set net [new_net u_axi/core_id_decode_$index]
  add_gate u_axi/core_id_decode_$index ${cell}_ASAP7_75t_R $net [qn_inputs $bits $pins] $target
  lappend decode_nets $net
  incr index
}
set access [new_net u_axi/core_id_access]
set inputs {}
foreach pin {A B C D E} net $decode_nets {
  lappend inputs $pin $net
}
add_gate u_axi/core_id_access AND5x1_ASAP7_75t_R $access $inputs $target

# ANSWER FROM THE CORE
# outstanding_write is merged into request_write by synthesis. The read
# and write answers hold only out of reset, while the access is outstanding
# and the core's answer is valid.
set outstanding_inverse [pin_net [register u_axi/outstanding] QN]
set write_inverse [pin_net [register u_axi/request_write] QN]
set write [named_net request_write]
set response_valid [named_net response_valid]
set reset_active [reset_active_net]
puts "reset net [$reset_active getName], [llength [$reset_active getITerms]] pins"

set answer_centre [centre [[register u_axi/outstanding] findITerm QN]]
set read_answer [new_net u_axi/core_id_read_answer]
add_gate u_axi/core_id_read_answer NOR3x1_ASAP7_75t_R $read_answer \
  [list A $outstanding_inverse B $reset_active C $write] $answer_centre
set write_answer [new_net u_axi/core_id_write_answer]
add_gate u_axi/core_id_write_answer NOR3x1_ASAP7_75t_R $write_answer \
  [list A $outstanding_inverse B $reset_active C $write_inverse] $answer_centre

# RESPONSE REGISTERS
# Each register's D pin takes a gate that forces its CORE_ID value: an OR
# for a one, an AND with the inverse select for a zero, and an AO22 with a
# tie cell for a release bit. The rdata and rresp registers are spread over
# about 5 um by 8 um, so the inverse read select is split in two nets.
set rdata_registers {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend rdata_registers $bit [register "u_axi/rdata\[$bit\]"]
}
set read_centre [centre {*}[lmap {bit flop} $rdata_registers {$flop findITerm D}]]
lassign $read_centre centre_x centre_y

set read_select [new_net u_axi/core_id_read]
add_gate u_axi/core_id_read AND3x2_ASAP7_75t_R $read_select \
  [list A $read_answer B $response_valid C $access] $read_centre
set read_inverse_low [new_net u_axi/core_id_read_inverse_0]
add_gate u_axi/core_id_read_inverse_0 NAND3x1_ASAP7_75t_R $read_inverse_low \
  [list A $read_answer B $response_valid C $access] [list $centre_x [expr {$centre_y - 2000}]]
set read_inverse_high [new_net u_axi/core_id_read_inverse_1]
add_gate u_axi/core_id_read_inverse_1 NAND3x1_ASAP7_75t_R $read_inverse_high \
  [list A $read_answer B $response_valid C $access] [list $centre_x [expr {$centre_y + 2000}]]

set write_select [new_net u_axi/core_id_write]
set write_inverse_select [new_net u_axi/core_id_write_inverse]
set bresp_centre [centre [[register "u_axi/bresp\[0\]"] findITerm D] [[register "u_axi/bresp\[1\]"] findITerm D]]
add_gate u_axi/core_id_write AND3x1_ASAP7_75t_R $write_select \
  [list A $write_answer B $response_valid C $access] $bresp_centre
add_gate u_axi/core_id_write_inverse NAND3x1_ASAP7_75t_R $write_inverse_select \
  [list A $write_answer B $response_valid C $access] $bresp_centre

# $flop's D pin gets a gate that drives value when select is high.
proc force {flop value select inverse_select {tie ""}} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set name [string map {\\ {} \[ _ \] {} u_axi/ u_axi/core_id_} [regsub {\$_.*} [$flop getName] {}]]
  set new [new_net $name]
  lassign [centre $d] x y
  touch $old
  $d disconnect
  if {$tie ne ""} {
    set gate [add_gate $name AO22x1_ASAP7_75t_R $new [list A1 $old A2 $inverse_select B1 $tie B2 $select] [list $x $y]]
  } elseif {$value} {
    set gate [add_gate $name OR2x2_ASAP7_75t_R $new [list A $old B $select] [list $x $y]]
  } else {
    set gate [add_gate $name AND2x2_ASAP7_75t_R $new [list A $old B $inverse_select] [list $x $y]]
  }
  $d connect $new
  return $gate
}

set release_cells {}
foreach {bit flop} $rdata_registers {
  set value [expr {(($core_id >> $bit) & 1) ^ !([inversions_to_port [pin_net $flop QN] "s_axi_rdata\[$bit\]"] & 1)}]
  set inverse [expr {$centre_y > [lindex [centre [$flop findITerm D]] 1] ? $read_inverse_low : $read_inverse_high}]
  if {$bit < 16} {
    # RELEASE BITS
    # One tie a bit beside its gate, and a tie of the other value next to it
    # left open, so that a metal-only change can set the bit.
    set tie_net [new_net "u_axi/release_value_$bit"]
    lassign [centre [$flop findITerm D]] x y
    set kind [expr {$value ? {high} : {low}}]
    set spare_kind [expr {$value ? {low} : {high}}]
    set tie [place_cell "u_axi/release_bits\\\[$bit\\\].u_bit/$kind.u_tie" [expr {$value ? {TIEHIx1_ASAP7_75t_R} : {TIELOx1_ASAP7_75t_R}}] $x $y]
    connect $tie [expr {$value ? {H} : {L}}] $tie_net
    set gate [force $flop $value $read_select $inverse $tie_net]
    set spare [place_cell "u_axi/release_bits\\\[$bit\\\].u_bit/spare_$spare_kind.u_tie" [expr {$value ? {TIELOx1_ASAP7_75t_R} : {TIEHIx1_ASAP7_75t_R}}] $x $y spare_cells]
    lappend release_cells [list $bit $value [$gate getName] [$tie getName] [$spare getName]]
  } else {
    force $flop $value $read_select $inverse
  }
}
foreach bit {0 1} {
  set flop [register "u_axi/rresp\[$bit\]"]
  force $flop [expr {!([inversions_to_port [pin_net $flop QN] "s_axi_rresp\[$bit\]"] & 1)}] $read_select $read_inverse_low
}
# bresp answers SLVERR, 2'b10
foreach bit {0 1} {
  set flop [register "u_axi/bresp\[$bit\]"]
  force $flop [expr {$bit ^ !([inversions_to_port [pin_net $flop QN] "s_axi_bresp\[$bit\]"] & 1)}] $write_select $write_inverse_select
}

# SUPPLIES AND OLD WIRES
global_connect
foreach name $patch_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

# RECORD
set output [open $::env(PATCH_NETS) w]
puts $output [join [lsort $patch_nets] \n]
close $output
set output [open $::env(PATCH_CELLS) w]
foreach {kind names} [list added $added_cells spare $spare_cells fill $added_fill removed $removed_fill] {
  foreach name [lsort $names] {
    puts $output "cell $kind $name"
  }
}
foreach name [lsort $patch_nets] {
  puts $output "net [expr {$name in $new_nets ? {new} : {reconnected}}] $name"
}
foreach cell $release_cells {
  puts $output "release [join $cell { }]"
}
close $output
puts "patch: [llength $added_cells] cells added with [llength $spare_cells] spare ties and [llength $added_fill] fill cells, [llength $removed_fill] fill cells removed, [llength $new_nets] nets added, [expr {[llength $patch_nets] - [llength $new_nets]}] nets reconnected"
write_db $::env(OUTPUT_DB)
