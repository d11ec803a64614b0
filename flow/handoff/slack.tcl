source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(DATABASE)
read_corner_views $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SLACK TABLE
# Worst and total negative slack, then the worst slack through each port,
# in ps.
set scene [sta::find_scene [lindex [sta::scenes] 0]]
set output [open $::env(OUTPUT) w]
foreach {check side} {setup max hold min} {
  puts $output [format "%s worst %.3f" $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  puts $output [format "%s total %.3f" $check [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
set lines {}
foreach port [get_ports *] {
  foreach {check side} {setup max hold min} {
    lappend lines "$check [get_full_name $port] [get_property $port slack_$side]"
  }
}
puts $output [join [lsort -dictionary $lines] \n]
close $output
puts "wrote $::env(OUTPUT)"
