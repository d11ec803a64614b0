source [file join [file dirname [file normalize [info script]]] route.tcl]

# NEW MARKERS
# Release 1.1's route only warns on new router markers. Here each one
# stops the stage, since a marker is excused only by the geometry read at
# its own place, which the record does by hand with shapes_at.tcl.
foreach marker $added {
  puts "marker added by the change: [string map {\n { } \t {}} $marker]"
}
if {[llength $added]} {
  utl::error FLW 90 "the change adds [llength $added] router markers, see $reports/eco_route_drc.rpt"
}
utl::info FLW 91 "the change adds no router marker over [join $area { }]"
