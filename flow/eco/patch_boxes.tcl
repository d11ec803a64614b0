read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(OUTPUT) w]

proc write_box {name xa ya xb yb} {
  puts $::output [format "%s %.4f %.4f %.4f %.4f" $name [expr {$xa / double($::dbu)}] [expr {$ya / double($::dbu)}] \
    [expr {$xb / double($::dbu)}] [expr {$yb / double($::dbu)}]]
}

# PATCH RECORD
set cells {}
set nets {}
set input [open $::env(PATCH_CELLS)]
foreach line [split [read $input] \n] {
  if {[regexp {^cell (added|spare|fill) (\S+)$} $line -> kind name]} {
    lappend cells $kind $name
  } elseif {[regexp {^net (new|reconnected|changed|rerouted) (\S+)$} $line -> kind name]} {
    lappend nets $kind $name
  } elseif {![regexp {^(cell removed \S+|release .*|)$} $line]} {
    error "$::env(PATCH_CELLS): unread line: $line"
  }
}
close $input
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "$::env(PATCH_CELLS) lists no added cell or no patch net"
}

# CELLS
foreach {kind name} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch cell $name is not in the database"
  }
  set box [$inst getBBox]
  write_box "cell:$kind:$name" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# NET SEGMENTS AND VIAS
# The path iterator skips the router's patch rectangles, so those are read
# from the wire's opcodes at the decoder's point.
set shapes 0
foreach {kind name} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "patch net $name has no wire"
  }
  set index 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set label "via:[$via getName]"
      } else {
        set label "segment:[[$shape getTechLayer] getName]"
      }
      write_box "net:$kind:$name:$label:[incr index]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }

  set deltas {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $deltas] > 0} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rect 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        lassign [lindex $deltas $rect] dx0 dy0 dx1 dy1
        incr rect
        write_box "net:$kind:$name:rect:[[$decoder getLayer] getName]:[incr index]" \
          [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
      }
    }
    if {$rect != [llength $deltas]} {
      error "$name: decoder gave $rect patch rectangles, the opcodes [llength $deltas]"
    }
  }
  if {$index == 0} {
    error "patch net $name has a wire without shapes"
  }
  incr shapes $index
}
close $output
puts "[expr {[llength $cells] / 2}] cells and [expr {[llength $nets] / 2}] nets with $shapes wire shapes written to $::env(OUTPUT)"
