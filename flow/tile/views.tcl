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
write_timing_model -library_name spin_tile_$corner -cell_name spin_tile $views/spin_tile_$corner.lib

# CLOCK INSERTION
# The top balances its own tree to this figure.
source /opt/signoff/sdc.tcl
report_clock_skew
report_clock_latency
puts "mean clock arrival, $corner corner: [format %.1f [mean_clock_arrival core_clk]] ps"

# ABSTRACT
# The supply pins are the M6 straps.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/spin_tile.lef
}
