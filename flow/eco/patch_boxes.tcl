source [file join [file dirname [info script]] wire_shapes.tcl]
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
  foreach shape [wire_shapes $wire] {
    switch [lindex $shape 0] {
      via {set label "via:[[lindex $shape 1] getName]"}
      default {set label "[lindex $shape 0]:[lindex $shape 1]"}
    }
    write_box "net:$kind:$name:$label:[incr index]" {*}[lindex $shape end]
  }
  if {$index == 0} {
    error "patch net $name has a wire without shapes"
  }
  incr shapes $index
}
close $output
puts "[expr {[llength $cells] / 2}] cells and [expr {[llength $nets] / 2}] nets with $shapes wire shapes written to $::env(OUTPUT)"
