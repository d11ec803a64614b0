set patch {}
set input [open $::env(PATCH_NETS)]
foreach name [split [read $input] \n] {
  if {[string trim $name] ne ""} {
    dict set patch [string trim $name] 1
  }
}
close $input

# Each net's pins, rule and wires as text. Wire opcodes are kept whole and
# their operands named, so two databases compare bit for bit even where
# their object ids differ.
proc wiring {block} {
  set tech [[$block getDataBase] getTech]
  set rules {}
  foreach {scope owner} [list block $block tech $tech] {
    foreach rule [$owner getNonDefaultRules] {
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          dict set rules $scope,[$layer_rule getId] "[$rule getName]/[$layer getName]"
        }
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach term [$net getITerms] {
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
      lappend pins "PIN/[$term getName]"
    }
    set rule [$net getNonDefaultRule]
    set text "special [$net isSpecial] rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]\n[lsort $pins]\n"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set count [$wire length]
      for {set i 0} {$i < $count} {incr i} {
        set op [$wire getOpcode $i]
        set value [$wire getData $i]
        switch [expr {$op & 0x1f}] {
          0 - 1 - 13 {set value [[odb::dbTechLayer_getTechLayer $tech $value] getName]}
          3 {set value [dict get $rules [expr {$op & 0x80 ? "block" : "tech"}],$value]}
          7 {set value [[odb::dbVia_getVia $block $value] getName]}
          8 {set value [[odb::dbTechVia_getTechVia $tech $value] getName]}
          9 {
            set term [odb::dbITerm_getITerm $block $value]
            set value "[[$term getInst] getName]/[[$term getMTerm] getName]"
          }
          10 {set value [[odb::dbBTerm_getBTerm $block $value] getName]}
        }
        append text "$op $value\n"
      }
    }
    foreach swire [$net getSWires] {
      append text "swire [$swire getWireType]\n"
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape "layer [[$box getTechLayer] getName]"
        }
        append text "$shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType] [$box getDirection]\n"
      }
    }
    dict set nets [$net getName] $text
  }
  return $nets
}

set start [clock milliseconds]
foreach side {reference result} variable {REFERENCE_DB RESULT_DB} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env($variable)
  set $side [wiring [[$database getChip] getBlock]]
  odb::dbDatabase_destroy $database
}

# COMPARE
# A supply net gains and loses pins with the cells that the patch adds and
# the fill that it removes, which needs no wire, so only its wires count.
set listed 0
set same 0
set differing {}
set supplies {}
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $result]]] {
  if {[dict exists $patch $name]} {
    incr listed
    continue
  }
  if {![dict exists $result $name]} {
    lappend differing "$name: only in the reference"
    continue
  }
  if {![dict exists $reference $name]} {
    lappend differing "$name: only in the result"
    continue
  }
  lassign [split [dict get $reference $name] \n] old_net old_pins
  lassign [split [dict get $result $name] \n] new_net new_pins
  set old_wires [lrange [split [dict get $reference $name] \n] 2 end]
  set new_wires [lrange [split [dict get $result $name] \n] 2 end]
  set faults {}
  if {$old_net ne $new_net} {
    lappend faults "kind or rule"
  }
  if {$old_pins ne $new_pins} {
    if {[string match "special 1 *" $old_net] && $old_net eq $new_net} {
      set count {}
      foreach pin $old_pins {
        dict incr count $pin -1
      }
      foreach pin $new_pins {
        dict incr count $pin
      }
      set gained [dict size [dict filter $count value 1]]
      set lost [dict size [dict filter $count value -1]]
      lappend supplies "$name: $gained pins gained, $lost lost"
    } else {
      lappend faults "pins"
    }
  }
  if {$old_wires ne $new_wires} {
    lappend faults "wires"
  }
  if {[llength $faults]} {
    lappend differing "$name: [join $faults {, }] differ"
  } else {
    incr same
  }
}
puts "reference $::env(REFERENCE_DB)"
puts "result    $::env(RESULT_DB)"
puts [format "compared %d nets in %.1f s: %d on the patch list, %d identical in wires, %d others differ" \
  [expr {$listed + $same + [llength $differing]}] [expr {([clock milliseconds] - $start) / 1000.0}] \
  $listed $same [llength $differing]]
foreach line $supplies {
  puts "  supply $line"
}
foreach line $differing {
  puts "  differs: $line"
}
if {[llength $differing]} {
  utl::error FLW 91 "[llength $differing] nets outside the patch differ"
}
