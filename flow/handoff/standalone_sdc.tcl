source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(DATABASE)
read_corner_views $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# COMMANDS OF THE PROJECT SDC
# The generator keeps its own state in a namespace, because the SDC is
# evaluated at global level and sets variables of its own.
namespace eval handoff {
  variable sdc $::env(MODE_SDC)
  variable commands {}
  variable delays {}
  variable index 0
}
set stream [open $handoff::sdc]
set pending ""
foreach line [split [string trimright [read $stream]] \n] {
  append pending $line \n
  if {[info complete $pending]} {
    lappend handoff::commands $pending
    set pending ""
  }
}
close $stream

# DELAY RECORDER
# Each port delay is kept with the index of the top-level command that set
# it, and then set as the project's SDC asks.
foreach command {set_input_delay set_output_delay} {
  rename $command handoff::project_$command
  proc $command {args} [string map [list COMMAND $command] {
    set clock ""
    set reference ""
    set sides {}
    set values {}
    for {set k 0} {$k < [llength $args]} {incr k} {
      set word [lindex $args $k]
      switch -- $word {
        -clock { set clock [lindex $args [incr k]] }
        -reference_pin { set reference [lindex $args [incr k]] }
        -max - -min { lappend sides [string range $word 1 end] }
        default {
          if {[string match -* $word] && ![string is double $word]} {
            error "COMMAND: option $word is not written out by the hand-off"
          }
          lappend values $word
        }
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    lassign $values delay objects
    set ports {}
    foreach object $objects {
      if {[catch {get_full_name $object} name]} {
        set name $object
      }
      lappend ports $name
    }
    foreach side $sides {
      lappend handoff::delays [list $handoff::index COMMAND $clock $reference $side $delay $ports]
    }
    uplevel 1 [list handoff::project_COMMAND {*}$args]
  }]
}

foreach command $handoff::commands {
  uplevel #0 $command
  incr handoff::index
}

# WRITTEN DELAYS
# A delay against a reference pin counts from that pin's clock arrival,
# late for -max and early for -min. An input adds it and an output takes it
# off.
set written {}
set references {}
foreach delay $handoff::delays {
  lassign $delay index command clock reference side value ports
  if {$reference eq ""} continue
  set arrival [get_property $reference arrival_${side}_rise]
  dict set references $clock [list [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
  if {$command eq "set_input_delay"} {
    set value [expr {$value + $arrival}]
  } else {
    set value [expr {$value - $arrival}]
  }
  dict lappend written $index [list $command $clock $side [format %.3f $value] $ports]
}
if {![dict size $written]} {
  error "$handoff::sdc sets no port delay against a reference pin"
}

# Whole buses are written as name[*].
proc port_list {ports} {
  set buses {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> base]} {
      dict incr buses $base
    }
  }
  set words {}
  set done {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> base]
        && [dict get $buses $base] == [llength [get_ports $base\[*\]]]} {
      if {![dict exists $done $base]} {
        lappend words $base\[*\]
        dict set done $base 1
      }
    } else {
      lappend words $port
    }
  }
  return "\[get_ports {[join [lsort -dictionary $words]]}\]"
}

# REWRITE
# A one-line delay command keeps its port expression. A loop that set
# delays is unrolled with the ports it reached.
set process [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set kept {}
set index 0
foreach command $handoff::commands {
  set text [string trimright $command]
  if {$text eq "source /opt/signoff/sdc.tcl"} {
    set arrival {}
    if {![string match #* [lindex $kept end]]} {
      lappend arrival ""
    }
    lappend arrival "# Port delays count from the register nearest each clock's mean arrival, in ps at $process."
    dict for {clock figures} $references {
      lassign $figures pin late early
      lappend arrival [format "#   %s, mean %.1f, %s late %.1f, early %.1f" \
        $clock [mean_clock_arrival $clock] $pin $late $early]
    }
    lappend kept [join $arrival \n]
  } elseif {[regexp {^set \S+ \[at_mean_arrival [^]]+\]$} $text]} {
  } elseif {[dict exists $written $index]} {
    set lines {}
    set pattern {^(set_(?:input|output)_delay) \{\*\}(?:\$\w+|\[at_mean_arrival [^]]+\])(?: -(?:max|min))? \S+ (.+)$}
    if {[regexp $pattern $text -> name objects]} {
      foreach delay [dict get $written $index] {
        lassign $delay command clock side value
        lappend lines "$command -clock $clock -$side $value $objects"
      }
    } else {
      foreach delay [dict get $written $index] {
        lassign $delay command clock side value ports
        lappend lines "$command -clock $clock -$side $value [port_list $ports]"
      }
    }
    lappend kept [join $lines \n]
  } else {
    lappend kept $text
  }
  incr index
}

set last [lindex [lsearch -all -regexp $kept {^create_clock }] end]
set kept [linsert $kept [expr {$last + 1}] \
  "# The port delays below assume the built tree.\nset_propagated_clock \[all_clocks\]"]

# A variable that only fed a dropped or unrolled command is left out.
set changed 1
while {$changed} {
  set changed 0
  for {set k 0} {$k < [llength $kept]} {incr k} {
    if {![regexp {^set (\w+) } [lindex $kept $k] -> name]} continue
    set used 0
    foreach later [lrange $kept [expr {$k + 1}] end] {
      if {[regexp [string map [list NAME $name] {\$\{?NAME\M}] $later]} {
        set used 1
        break
      }
    }
    if {!$used} {
      set kept [lreplace $kept $k $k]
      set changed 1
      incr k -1
    }
  }
}

# Blank lines left by dropped commands are merged.
set text [regsub -all {\n{3,}} [join $kept \n] \n\n]
set output [open $::env(OUTPUT) w]
puts $output "# Generated by flow/handoff/standalone_sdc.tcl from $handoff::sdc on $::env(DATABASE) at $process. Do not edit."
puts $output [string trim $text]
close $output
puts "wrote $::env(OUTPUT)"
