set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "block"}]
file mkdir $reports

# LIBRARIES
# Both sessions read the same set, so the derates below find the same cells.
foreach flavor {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
set typical_only {fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64}
foreach macro $typical_only {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(LIBERTY)]} {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

# DESIGN
# The block session reads the netlist. The view session
# wraps the Liberty view in a harness with the block's own ports.
set harness $reports/${level}_harness.v
if {$role eq "block"} {
  foreach netlist $::env(NETLIST) {
    read_verilog $netlist
  }
  link_design $level
} else {
  read_liberty $::env(VIEW)
  if {[info exists ::env(VIEW_EARLY)]} {
    read_liberty -min $::env(VIEW_EARLY)
  }
  read_verilog $harness
  link_design ${level}_harness
}

# CONSTRAINTS
# Clocks come from the SDC that wrote the views. The derates are sign-off's,
# set here so that a view is held to them whatever its own SDC says.
read_sdc $::env(SDC)
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $typical_only {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $typical_only {string cat */ $macro}]]

set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set inputs [delete_from_list [all_inputs] $clock_ports]

# The timer gives an input that no net joins a slack of zero, not an
# infinite one, and the view has no arc for it, so it is left out.
set connected {}
foreach port $inputs {
  set pin [sta::get_port_pin $port]
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[$iterator next] ne $pin} {
      lappend connected $port
      break
    }
  }
  $iterator finish
}
set inputs $connected
set outputs [all_outputs]

set data_slews [expr {[info exists ::env(DATA_SLEWS)] ? $::env(DATA_SLEWS) : {20 160 320}}]
set clock_slews [expr {[info exists ::env(CLOCK_SLEWS)] ? $::env(CLOCK_SLEWS) : {20 60}}]
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 4}]
set_load $load $outputs

# PARASITICS
# Read after the load, which is not timed until the SPEF is read again.
if {$role eq "block"} {
  read_spef $::env(SPEF)
  if {[info exists ::env(INSTANCE_SPEF)]} {
    foreach {cell spef} $::env(INSTANCE_SPEF) {
      foreach instance [get_cells -hierarchical -filter "ref_name == $cell" *] {
        read_spef -path [get_full_name $instance] $spef
      }
    }
  }
  report_parasitic_annotation > $reports/annotation_$corner.rpt
}

# PORT ARCS
# An input's setup margin is the period less its slack and its hold margin
# the negative slack, with a zero input delay on the capturing clock and the
# other clocks' registers left out. An output's arc is its arrival from one
# clock, read as the period less its setup slack and as its hold slack
# against a zero output delay, with the other clocks' registers left out.
set arcs {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set others [delete_from_list $clocks $clock]
  if {[llength $others]} {
    set_false_path -from $clock -to $others
    set_false_path -from $others -to $clock
  }
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach port $inputs {
        foreach rf {rise fall} {
          set setup [get_property $port slack_max_$rf]
          set hold [get_property $port slack_min_$rf]
          if {abs($setup) < 1e6} {
            lappend arcs [list [get_full_name $port] setup $rf $clock_name $data_slew $clock_slew [expr {$period - $setup}]]
          }
          if {abs($hold) < 1e6} {
            lappend arcs [list [get_full_name $port] hold $rf $clock_name $data_slew $clock_slew [expr {-$hold}]]
          }
        }
      }
    }
    foreach port $outputs {
      foreach rf {rise fall} {
        set late [get_property $port slack_max_$rf]
        set early [get_property $port slack_min_$rf]
        if {abs($late) < 1e6} {
          lappend arcs [list [get_full_name $port] output_max $rf $clock_name - $clock_slew [expr {$period - $late}]]
        }
        if {abs($early) < 1e6} {
          lappend arcs [list [get_full_name $port] output_min $rf $clock_name - $clock_slew $early]
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
  if {[llength $others]} {
    unset_path_exceptions -from $clock -to $others
    unset_path_exceptions -from $others -to $clock
  }
}

set table [open $reports/${role}_$corner.txt w]
puts $table [join $arcs \n]
close $table

if {$role ne "block"} {
  exit 0
}

# HARNESS
# The block's port declarations, copied from its netlist, around one
# instance of the view's cell.
set declarations {}
foreach netlist $::env(NETLIST) {
  set stream [open $netlist]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $level\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(\[[^]]*\])?\s*(\S+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    }
  }
  close $stream
}
if {![llength $declarations]} {
  puts "VIEW CHECK FAIL: no ports of $level found in $::env(NETLIST)"
  exit 1
}
set stream [open $harness w]
puts $stream "module ${level}_harness ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $stream "  $direction $range $name;"
}
puts $stream "  $level view ([join [lmap declaration $declarations {string cat . [lindex $declaration 2] ( [lindex $declaration 2] )}] {, }]);"
puts $stream "endmodule"
close $stream

# VIEW SESSION
set log $reports/view_$corner.log
if {[catch {exec env ROLE=view [info nameofexecutable] -no_init -no_splash -exit [info script] > $log 2>@1} message]} {
  puts "VIEW CHECK FAIL: the view session stopped, see $log"
  exit 1
}

# COMPARISON
proc read_arcs {path} {
  set arcs {}
  set stream [open $path]
  foreach line [split [string trim [read $stream]] \n] {
    dict set arcs [lrange $line 0 5] [lindex $line 6]
  }
  close $stream
  return $arcs
}

set block [read_arcs $reports/block_$corner.txt]
set view [read_arcs $reports/view_$corner.txt]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 5.0}]

# The worst row of each port, arc and clock is printed, every row is kept.
set worst {}
set failures 0
set rows 0
set details [open $reports/compare_$corner.rpt w]
foreach key [lsort -unique [concat [dict keys $block] [dict keys $view]]] {
  lassign $key port arc rf clock data_slew clock_slew
  set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
  set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : ""}]
  if {$block_value eq "" || $view_value eq ""} {
    set difference missing
    set score 1e9
  } else {
    set difference [expr {$view_value - $block_value}]
    set score [expr {abs($difference)}]
  }
  set failed [expr {$score > $tolerance}]
  incr failures $failed
  incr rows
  set line [list $port $arc $rf $clock $data_slew $clock_slew $view_value $block_value $difference [expr {$failed ? "FAIL" : "ok"}]]
  puts $details $line
  set group [list $port $arc $clock]
  if {![dict exists $worst $group] || $score > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $score $line]
  }
}
close $details

proc cell {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

set format "%-22s %-10s %-4s %-9s %6s %6s %9s %9s %9s  %s"
puts [format $format port arc edge clock slew clock view block "view-block" ""]
set summary {}
foreach group [lsort -dictionary [dict keys $worst]] {
  lassign [lindex [dict get $worst $group] 1] port arc rf clock data_slew clock_slew view_value block_value difference status
  puts [format $format $port $arc $rf $clock $data_slew $clock_slew [cell $view_value] [cell $block_value] [cell $difference] $status]
  set score [lindex [dict get $worst $group] 0]
  set kind [list $arc $clock]
  if {![dict exists $summary $kind] || $score > [lindex [dict get $summary $kind] 0]} {
    dict set summary $kind [list $score $difference $port]
  }
}
foreach kind [lsort [dict keys $summary]] {
  lassign [dict get $summary $kind] score difference port
  puts "$level $corner [join $kind]: worst view-block [cell $difference] ps at $port"
}
puts "$level $corner: $rows arcs compared, $failures beyond $tolerance ps"
if {$failures || !$rows} {
  puts "VIEW CHECK FAIL"
  exit 1
}
puts "VIEW CHECK PASS"
