source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]

read_db $design_dir/8_eco.odb
read_corner_libraries {slow SS fast FF}
# Swapped cells need the SLVT views, which the block does not use yet.
foreach {corner process} {slow SS fast FF} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${process}_nldm_${release}
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $design_dir/8_eco.spef
read_spef -corner fast $design_dir/8_eco.spef
report_corner_slack

# THRESHOLD SWAP
# The flavours share one layout apart from the implant, so a swap keeps
# every wire and needs no new routing. Clock cells and registers stay.
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 200 -endpoint_path_count 5 -sort_by_slack]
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
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || [regexp {^(clkbuf|delaybuf|clkinv|clkload)} [$inst getName]]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
        replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
        lappend swapped "[$inst getName] $master"
        incr count
      }
    }
  }
  puts [format "round %d: %d cells to SLVT" $round $count]
  if {$count == 0} {
    break
  }
}

# A weak driver that breaks the slew limit gets the faster flavour too.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
      replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
      lappend swapped "[$inst getName] $master"
    }
  }
}
puts "cells swapped: [llength $swapped]"
foreach item $swapped {
  puts "swapped $item"
}
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $design_dir/8_vt.odb
