source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/final.odb

# TIMING MODEL
# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_corner_libraries [list $corner [dict get {slow SS typical TT fast FF} $corner]]
read_sdc [file join [file dirname [info script]] views.sdc]
read_spef $design_dir/final.spef

set views $design_dir/views
file mkdir $views
set model $views/spin_tile_$corner.model.lib
write_timing_model -library_name spin_tile_$corner -cell_name spin_tile $model

# CHARACTERIZATION GRID
# The model's setup and hold are single numbers at a port slew of zero and
# without derates, while the top reaches some pins with slews of several
# hundred ps. Each check is measured again here over the kit's own slew axis
# at the data pin and at the clock pin, with the derates of views.sdc.
set slews {5 10 20 40 80 160 320}
set clock [get_clocks core_clk]
set clock_port [get_ports core_clk]
set period [get_property $clock period]
set inputs [delete_from_list [all_inputs] $clock_port]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs

# CHECK TABLES
# Setup margin is the period less the slack, hold margin the negative
# slack, because the input delay is zero and the SDC has no uncertainty.
set checks {}
foreach clock_slew $slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set setup [get_property $port slack_max_$rf]
        set hold [get_property $port slack_min_$rf]
        if {$setup < 1e6} {
          dict lappend checks [list $name setup_rising $rf] [expr {$period - $setup}]
        }
        if {$hold < 1e6} {
          dict lappend checks [list $name hold_rising $rf] [expr {-$hold}]
        }
      }
    }
  }
}

# CLOCK-TO-OUTPUT TABLES
# The model adds the driver's delay at the top's load to the port's delay,
# which leaves out the internal wire's delay into that load, and holds at a
# clock slew of zero. Each arc is measured again over the clock slew and the
# load axis of the model's tables, without derates, which the top applies to
# these arcs itself. The load is then the top's alone, so the output pins
# carry no capacitance of their own.
set source [open $model]
set loads [lsort -real -unique [regexp -all -inline {\d+\.\d+} [regexp -all -inline {index_1\("[^"]*"\)} [read $source]]]]
close $source
unset_timing_derate
set arrivals {}
foreach load $loads {
  # A load set after the SPEF is not timed until the SPEF is read again.
  set_load $load $outputs
  read_spef $design_dir/final.spef
  foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      foreach rf {rise fall} {
        set arrival [get_property [sta::get_port_pin $port] arrival_max_$rf]
        if {$arrival ne "" && abs($arrival) < 1e6} {
          dict set arrivals [get_full_name $port] $rf $clock_slew [format %.5f $load] $arrival
        }
      }
    }
  }
}
set_load 0 $outputs
read_spef $design_dir/final.spef

# The kit's cells accept 320 ps at an input, so the view's inputs carry the
# same limit and the top's slew check sees the tile's first cells.
set input_limit 320

# LIBERTY
# The model is rewritten with the check tables, the clock-to-output tables
# and the input slew limit.
proc format_row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

set axis "\"[join $slews {, }]\""
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set view [open $views/spin_tile_$corner.lib w]
set pin ""
set timing_type ""
set skip 0
foreach line $lines {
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
  regexp {timing_type : (\w+);} $line -> timing_type
  if {[regexp {^(\s*)capacitance : } $line -> indent] && $pin ne ""
      && [dict exists $checks [list $pin setup_rising rise]]} {
    puts $view $line
    puts $view "${indent}max_transition : $input_limit;"
    continue
  }
  if {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $arrivals $pin]} {
    puts $view "${indent}capacitance : 0;"
    continue
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf]} {
    set values [dict get $checks [list $pin $timing_type $rf]]
    puts $view "${indent}${rf}_constraint(check_template) \{"
    puts $view "${indent}  index_1($axis);"
    puts $view "${indent}  index_2($axis);"
    set rows {}
    for {set data 0} {$data < [llength $slews]} {incr data} {
      set row {}
      for {set related 0} {$related < [llength $slews]} {incr related} {
        lappend row [lindex $values [expr {$related * [llength $slews] + $data}]]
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
      set row [split [string map {" " ""} $row] ,]
      set rf [expr {[string match *rise* $collecting] ? "rise" : "fall"}]
      set rows {}
      foreach clock_slew $slews {
        if {[string match cell_* $collecting]} {
          set measured [lmap load [regexp -all -inline {\d+\.\d+} $loads_index] {dict get $arrivals $pin $rf $clock_slew [format %.5f $load]}]
          lappend rows [format_row $measured]
        } else {
          lappend rows [format_row $row]
        }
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
file delete $model

# CLOCK INSERTION
# The top balances its own tree to this figure.
set_input_transition 0 $clock_port
source /opt/signoff/sdc.tcl
report_clock_skew
report_clock_latency
puts "mean clock arrival, $corner corner: [format %.1f [mean_clock_arrival core_clk]] ps"

# ABSTRACT
# The supply pins are the M6 straps.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/spin_tile.lef
}
