source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common liberty_view.tcl]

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
set clock_port [get_ports core_clk]
set inputs [delete_from_list [all_inputs] $clock_port]
set checks [measure_checks $inputs $slews]
set outputs [measure_clock_to_output $model $design_dir/final.spef $slews]

# The kit's cells accept 320 ps at an input, so the view's inputs carry the
# same limit and the top's slew check sees the tile's first cells. One
# Liberty arc holds one clock-to-output, so the early paths, up to 30 ps
# shorter at SS, go into an early view that a timer reads with -min.
write_liberty_view $model $views/spin_tile_$corner.lib $slews $checks \
  [dict get $outputs max] [dict get $outputs max_slew] 320
write_liberty_view $model $views/spin_tile_${corner}_early.lib $slews $checks \
  [dict get $outputs min] [dict get $outputs min_slew] 320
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
