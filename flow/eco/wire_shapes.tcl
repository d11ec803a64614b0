# A routed wire's shapes as {segment LAYER box}, {via VIA x y box} and
# {rect LAYER box}, each box being xa ya xb yb. The path iterator gives
# segments with their extensions and the vias, but skips the router's patch
# rectangles. Those are read from the wire's own opcodes, since the
# decoder's getRect has no binding for its outputs.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list via $via [$point x] [$point y] $box]
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] $box]
      }
    }
  }

  set deltas {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $deltas] == 0} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set rect 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $deltas $rect] dx0 dy0 dx1 dy1
      incr rect
      lappend shapes [list rect [[$decoder getLayer] getName] \
        [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
    }
  }
  if {$rect != [llength $deltas]} {
    error "[[$wire getNet] getName]: decoder gave $rect patch rectangles, the opcodes [llength $deltas]"
  }
  return $shapes
}
