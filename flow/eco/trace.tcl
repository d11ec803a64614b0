source [file join [file dirname [info script]] .. handoff libraries.tcl]

read_db $::env(DATABASE)
read_corner_views $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set report $::env(OUTPUT)
set fields {slew capacitance input_pin net fanout}

# PARASITICS
# A patch net without parasitics would time as ideal wire, so the
# annotation is written first.
report_parasitic_annotation -report_unannotated > $report

# WORST SETUP PATH TO EACH REGISTER
foreach pattern $::env(REGISTERS) {
  set registers [get_cells $pattern]
  if {![llength $registers]} {
    error "no register matches $pattern"
  }
  foreach register $registers {
    set pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
    if {![llength $pin]} {
      error "[get_full_name $register] has no D pin"
    }
    report_checks -to $pin -path_delay max -format full_clock_expanded -fields $fields -digits 1 >> $report
  }
}
puts "wrote $report"
