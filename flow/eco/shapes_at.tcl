source [file join [file dirname [info script]] wire_shapes.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]

# SEARCH BOX
set layer_name [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "M3"}]
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL"} {
  error "layer $layer_name is not in the technology"
}
set radius [expr {[info exists ::env(RADIUS)] ? $::env(RADIUS) : 0.3}]
set x [expr {round($::env(X) * $dbu)}]
set y [expr {round($::env(Y) * $dbu)}]
set reach [expr {round($radius * $dbu)}]
set search [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc touches {box} {
  lassign $::search x0 y0 x1 y1
  lassign $box xa ya xb yb
  return [expr {$xa <= $x1 && $xb >= $x0 && $ya <= $y1 && $yb >= $y0}]
}

proc row {kind box {label ""}} {
  lassign $box xa ya xb yb
  set width [expr {min($xb - $xa, $yb - $ya)}]
  set length [expr {max($xb - $xa, $yb - $ya)}]
  return [format "  %-8s %-10s %s %s %s %s  width %s length %s" $kind $label \
    [um $xa] [um $ya] [um $xb] [um $yb] [um $width] [um $length]]
}

# A via's boxes on the layer, placed at the via's origin
proc via_rows {kind via origin_x origin_y} {
  set rows {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      set placed [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      if {[touches $placed]} {
        lappend rows [row $kind $placed [$via getName]]
      }
    }
  }
  return $rows
}

# ROUTED WIRES
proc routed_rows {wire} {
  set rows {}
  foreach shape [wire_shapes $wire] {
    set box [lindex $shape end]
    switch [lindex $shape 0] {
      via {
        lassign $shape - via x y
        lappend rows {*}[via_rows via $via $x $y]
      }
      default {
        if {[lindex $shape 1] eq [$::layer getName] && [touches $box]} {
          lappend rows [row [lindex $shape 0] $box]
        }
      }
    }
  }
  return $rows
}

# SPECIAL WIRES
proc special_rows {net} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] origin_x origin_y
        lappend rows {*}[via_rows "special via" $via $origin_x $origin_y]
      } elseif {[$sbox getTechLayer] eq $::layer} {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[touches $box]} {
          lappend rows [row special $box]
        }
      }
    }
  }
  return $rows
}

# CELL SHAPES
# Pin shapes join their net's rows, obstructions are listed by cell.
proc placed {orient offset box} {
  lassign $offset dx dy
  set corners {}
  foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    switch $orient {
      R0 {lappend corners $x $y}
      R90 {lappend corners [expr {-$y}] $x}
      R180 {lappend corners [expr {-$x}] [expr {-$y}]}
      R270 {lappend corners $y [expr {-$x}]}
      MY {lappend corners [expr {-$x}] $y}
      MX {lappend corners $x [expr {-$y}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
    }
  }
  lassign $corners xa ya xb yb
  return [list [expr {min($xa, $xb) + $dx}] [expr {min($ya, $yb) + $dy}] [expr {max($xa, $xb) + $dx}] [expr {max($ya, $yb) + $dy}]]
}

set groups {}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![touches [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} continue
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  set offset [$transform getOffset]
  set master [$inst getMaster]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set group [expr {$net eq "NULL" ? "unconnected pins" : "net [$net getName]"}]
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] ne $layer} continue
        set box [placed $orient $offset [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        if {[touches $box]} {
          dict lappend groups $group [row pin $box "[$inst getName]/[[$term getMTerm] getName]"]
        }
      }
    }
  }
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] ne $layer} continue
    set box [placed $orient $offset [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    if {[touches $box]} {
      dict lappend groups "obstruction of [$inst getName] ([$master getName])" [row obstruction $box]
    }
  }
}

# NET SHAPES
foreach net [$block getNets] {
  set rows [special_rows $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend rows {*}[routed_rows $wire]
  }
  if {[llength $rows] > 0} {
    dict lappend groups "net [$net getName]" {*}$rows
  }
}

# LIST
puts "$layer_name shapes within [um $reach] um of ([um $x], [um $y]), box [um [lindex $search 0]] [um [lindex $search 1]] [um [lindex $search 2]] [um [lindex $search 3]]"
puts "min width of $layer_name in the technology: [um [$layer getWidth]] um"
dict for {group rows} $groups {
  puts $group
  puts [join $rows \n]
}
puts "[dict size $groups] nets and cells with $layer_name shapes in the box"
