# Buffer tree for an input of very high fanout, such as the scan enable or
# the synchronous reset. The repair commands buffer such a net as a chain of
# twenty or more stages, so the tree is built here from the placed loads:
# nearby loads share a buffer at their centre, level by level, until the
# port drives one group.
proc build_fanout_tree {port group_size buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set levels 0
  while {[llength $loads] > $group_size} {
    set placed {}
    foreach pin $loads {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend placed [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set columns [expr {int(ceil(sqrt([llength $placed] / double($group_size))))}]
    set column_size [expr {int(ceil([llength $placed] / double($columns)))}]
    set placed [lsort -integer -index 1 $placed]

    set loads {}
    for {set first 0} {$first < [llength $placed]} {incr first $column_size} {
      set column [lsort -integer -index 2 [lrange $placed $first [expr {$first + $column_size - 1}]]]
      for {set start 0} {$start < [llength $column]} {incr start $group_size} {
        set group [lrange $column $start [expr {$start + $group_size - 1}]]
        set x 0
        set y 0
        foreach load $group {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
        set tree_buffer [insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 0}] \
          -location $location -buffer_name ${port}_tree]
        lappend loads [get_pins -of_objects $tree_buffer -filter "direction == input"]
      }
    }
    incr levels
  }
  puts "$port: buffer tree of $levels levels"
}
