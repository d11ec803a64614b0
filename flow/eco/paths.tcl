source [file join [file dirname [info script]] .. handoff libraries.tcl]

read_db $::env(DATABASE)
read_corner_views $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set report $::env(OUTPUT)
set fields {slew cap fanout}

# WORST PATHS
set output [open $report w]
puts $output [format "setup worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $output [format "hold worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# RESPONSE REGISTERS
# Worst setup and hold slack at each candidate D pin of the CORE_ID answer.
foreach pattern {u_axi/rdata* u_axi/rresp* u_axi/bresp* u_host/response_data*} {
  foreach inst [get_cells $pattern] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
    if {![llength $pin]} continue
    puts $output [format "D %s setup %.1f hold %.1f" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $output
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 >> $report

# THIN HOLD PATH
# The thinnest hold path of release 1.0 at FF ends on a scan input.
set from [get_cells {u_host/cfg_addr[7]$_*}]
set to [get_cells {u_schedule/temperature[1]$_*}]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "thin hold path's registers not found"
}
report_checks -path_delay min -from $from -to $to -format full_clock_expanded -fields $fields -digits 1 >> $report
puts "wrote $report"
