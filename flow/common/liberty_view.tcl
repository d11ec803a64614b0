proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_ports [get_full_name $source]]
    }
  }
  return $ports
}

# The timer gives an input that no net joins a slack of zero, not an
# infinite one, so such inputs are left out of the check tables.
proc connected_ports {ports} {
  set connected {}
  foreach port $ports {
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
  return $connected
}

# CHECK TABLES
# Setup margin is the period less the slack, hold margin the negative
# slack, because the input delay is zero and the SDC has no uncertainty.
# Each clock is measured alone, with its paths into the other clocks set
# false, so that a port read in two domains gets one table for each.
proc measure_checks {inputs slews} {
  set clocks [all_clocks]
  set clock_ports [clock_ports]
  set inputs [connected_ports $inputs]
  set checks {}
  foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    set others [delete_from_list $clocks $clock]
    if {[llength $others]} {
      set_false_path -from $clock -to $others
    }
    set_input_delay 0 -clock $clock $inputs
    foreach clock_slew $slews {
      set_input_transition $clock_slew $clock_ports
      foreach data_slew $slews {
        set_input_transition $data_slew $inputs
        foreach port $inputs {
          set pin [get_full_name $port]
          foreach rf {rise fall} {
            set setup [get_property $port slack_max_$rf]
            set hold [get_property $port slack_min_$rf]
            if {$setup < 1e6} {
              dict lappend checks [list $pin $name setup_rising $rf] [expr {$period - $setup}]
            }
            if {$hold < 1e6} {
              dict lappend checks [list $pin $name hold_rising $rf] [expr {-$hold}]
            }
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    if {[llength $others]} {
      unset_path_exceptions -from $clock -to $others
    }
  }
  return $checks
}

# CLOCK-TO-OUTPUT TABLES
# The model adds the driver's delay at the outside load to the port's delay,
# which leaves out the internal wire's delay into that load, and holds at a
# clock slew of zero. Each arc is measured again over the clock slew and the
# load axis of the model's tables, without derates, which the level above
# applies to these arcs itself. The load is then that level's alone, so the
# output pins carry no capacitance of their own. The late and early
# arrivals fill the view and the early view, and the slews at the port,
# after the internal wire, fill the transition tables.
proc measure_clock_to_output {model spef slews} {
  set source [open $model]
  set loads [lsort -real -unique [regexp -all -inline {\d+\.\d+} [regexp -all -inline {index_1\("[^"]*"\)} [read $source]]]]
  close $source
  unset_timing_derate
  set outputs [all_outputs]
  set clock_ports [clock_ports]
  set measured {}
  foreach load $loads {
    # A load set after the SPEF is not timed until the SPEF is read again.
    set_load $load $outputs
    read_spef $spef
    foreach clock_slew $slews {
      set_input_transition $clock_slew $clock_ports
      foreach port $outputs {
        set pin [sta::get_port_pin $port]
        foreach rf {rise fall} {
          foreach kind {max min} {
            set arrival [get_property $pin arrival_${kind}_$rf]
            if {$arrival ne "" && abs($arrival) < 1e6} {
              set key [list [get_full_name $port] $rf $clock_slew [format %.5f $load]]
              dict set measured $kind {*}$key $arrival
              dict set measured ${kind}_slew {*}$key [get_property $pin slew_${kind}_$rf]
            }
          }
        }
      }
    }
  }
  set_load 0 $outputs
  read_spef $spef
  return $measured
}

proc format_row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# LIBERTY
# The model is rewritten with the check tables, the clock-to-output tables
# and the input slew limit.
proc write_liberty_view {model view_path slews checks arrivals transitions input_limit} {
  set checked {}
  foreach key [dict keys $checks] {
    lassign $key pin clock timing_type rf
    if {$timing_type eq "setup_rising" && $rf eq "rise"} {
      dict set checked $pin 1
    }
  }

  set axis "\"[join $slews {, }]\""
  set source [open $model]
  set lines [split [read $source] "\n"]
  close $source
  set view [open $view_path w]
  set pin ""
  set related ""
  set timing_type ""
  set edge_clocks {}
  set skip 0
  set library [file rootname [file tail $view_path]]
  foreach line $lines {
    if {[regsub {^(\s*library\s*\()\s*"?[^)"]*"?\s*\)} $line "\\1$library)" line]} {
      puts $view $line
      continue
    }
    if {$skip} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^(\s*)lu_table_template\((\w+)\)} $line -> indent template]} {
      if {$template eq "template_1"} {
        puts $view "${indent}lu_table_template(check_template) \{"
        puts $view "${indent}  variable_1 : constrained_pin_transition;"
        puts $view "${indent}  variable_2 : related_pin_transition;"
        puts $view "${indent}  index_1($axis);"
        puts $view "${indent}  index_2($axis);"
        puts $view "${indent}\}"
      }
      set current_template $template
    }
    if {[regexp {^(\s*)index_1\((.*)\);} $line -> indent loads] && [info exists current_template]} {
      dict set template_loads $current_template $loads
    }
    if {[regexp {^\s*\}\s*$} $line] && [info exists current_template]} {
      puts $view $line
      set indent [string range $line 0 [string first "\}" $line]-1]
      puts $view "${indent}lu_table_template(${current_template}_clock) \{"
      puts $view "${indent}  variable_1 : input_net_transition;"
      puts $view "${indent}  variable_2 : total_output_net_capacitance;"
      puts $view "${indent}  index_1($axis);"
      puts $view "${indent}  index_2([dict get $template_loads $current_template]);"
      puts $view "${indent}\}"
      unset current_template
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> timing_type

    # An output's arrival is measured at the port, which merges the clocks
    # that reach it, so an output with arcs from two clocks stops the view.
    if {[regexp {timing_type : rising_edge;} $line]} {
      if {[dict exists $edge_clocks $pin] && [dict get $edge_clocks $pin] ne $related} {
        error "output $pin has clock-to-output arcs from [dict get $edge_clocks $pin] and $related"
      }
      dict set edge_clocks $pin $related
    }
    if {[regexp {^(\s*)capacitance : } $line -> indent] && $pin ne "" && [dict exists $checked $pin]} {
      puts $view $line
      puts $view "${indent}max_transition : $input_limit;"
      continue
    }
    if {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $arrivals $pin]} {
      puts $view "${indent}capacitance : 0;"
      continue
    }
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf]} {
      set key [list $pin $related $timing_type $rf]
      if {![dict exists $checks $key]} {
        error "no measured table for the $timing_type $rf arc of $pin to $related"
      }
      set values [dict get $checks $key]
      puts $view "${indent}${rf}_constraint(check_template) \{"
      puts $view "${indent}  index_1($axis);"
      puts $view "${indent}  index_2($axis);"
      set rows {}
      for {set data 0} {$data < [llength $slews]} {incr data} {
        set row {}
        for {set clock 0} {$clock < [llength $slews]} {incr clock} {
          lappend row [lindex $values [expr {$clock * [llength $slews] + $data}]]
        }
        lappend rows [format_row $row]
      }
      puts $view "${indent}  values([join $rows ", \\\n${indent}    "]);"
      puts $view "${indent}\}"
      set skip 1
      continue
    }
    if {$timing_type eq "rising_edge"
        && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $line -> indent table template]} {
      set table_lines($table) [list $indent $template]
      set collecting $table
      continue
    }
    if {[info exists collecting]} {
      if {[regexp {^\s*index_1\((.*)\);} $line -> loads_index]} {
        continue
      }
      if {[regexp {^\s*values\("(.*)"\);} $line -> row]} {
        lassign $table_lines($collecting) indent template
        set rf [expr {[string match *rise* $collecting] ? "rise" : "fall"}]
        set rows {}
        if {[string match cell_* $collecting]} {
          set values $arrivals
        } else {
          set values $transitions
        }
        foreach clock_slew $slews {
          set measured [lmap load [regexp -all -inline {\d+\.\d+} $loads_index] {dict get $values $pin $rf $clock_slew [format %.5f $load]}]
          lappend rows [format_row $measured]
        }
        puts $view "${indent}$collecting\(${template}_clock) \{"
        puts $view "${indent}  index_1($axis);"
        puts $view "${indent}  index_2($loads_index);"
        puts $view "${indent}  values([join $rows ", \\\n${indent}    "]);"
        continue
      }
      unset collecting
    }
    puts $view $line
  }
  close $view
}
