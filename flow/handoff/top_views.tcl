source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. common liberty_view.tcl]

read_db $::env(DATABASE)

set corner $::env(CORNER)
read_corner_views $corner
read_sdc [file join [file dirname [info script]] top_views.sdc]
read_spef $::env(SPEF)

# CLOCK INSERTION
set_input_transition 0 [clock_ports]
source /opt/signoff/sdc.tcl
report_clock_latency
foreach clock {core_clk axi_clk link_clk} {
  puts "$clock mean arrival, $corner corner: [format %.1f [mean_clock_arrival $clock]] ps"
}

# ABSTRACT
# The supply pins are the M9 straps.
if {$corner eq "typical"} {
  set views $::env(VIEWS)
  file mkdir $views
  write_abstract_lef -bloat_occupied_layers $views/ising_core.lef
}
