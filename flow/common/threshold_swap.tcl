# Swaps every data cell on a failing setup path, then the driver of each slew
# miss, to its SLVT twin. The flavours share one layout apart from the
# implant, so a swap keeps every wire. Clock cells and registers stay.
proc swap_to_slvt {scene} {
  set swapped {}
  for {set round 1} {$round <= 5} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 200 -endpoint_path_count 5 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set count 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[swap_instance $inst]} {
          lappend swapped [$inst getName]
          incr count
        }
      }
    }
    puts [format "round %d: %d cells to SLVT" $round $count]
    if {$count == 0} {
      break
    }
  }

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
      if {[swap_instance $inst]} {
        lappend swapped [$inst getName]
      }
    }
  }
  puts "cells swapped: [llength $swapped]"
  return $swapped
}

proc swap_instance {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [regexp {^(clkbuf|delaybuf|clkinv|clkload)} [$inst getName]]} {
    return 0
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
    return 0
  }
  puts "swapped [$inst getName] $master"
  replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
  return 1
}
