source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] .. common liberty_view.tcl]

read_db $::env(DATABASE)

# TIMING MODEL
# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output.
set corner $::env(CORNER)
read_corner_views $corner
read_sdc [file join [file dirname [info script]] top_views.sdc]
read_spef $::env(SPEF)

set views $::env(VIEWS)
file mkdir $views
set model $views/ising_core_$corner.model.lib
write_timing_model -library_name ising_core_$corner -cell_name ising_core $model

# CHARACTERIZATION GRID
# The model's setup and hold are single numbers at a port slew of zero and
# without derates. Each check is measured again over the kit's slew axis at
# the data pin and at its clock's pin, once for each clock, with the
# derates of top_views.sdc. The tiles enter through their own views.
set slews {5 10 20 40 80 160 320}
set inputs [delete_from_list [all_inputs] [clock_ports]]
set checks [measure_checks $inputs $slews]
set outputs [measure_clock_to_output $model $::env(SPEF) $slews]

# The kit's cells accept 320 ps at an input, so the view's inputs carry the
# same limit and the chip's slew check sees the top's input buffers. The
# early paths go into an early view, as for the tile.
write_liberty_view $model $views/ising_core_$corner.lib $slews $checks \
  [dict get $outputs max] [dict get $outputs max_slew] 320
write_liberty_view $model $views/ising_core_${corner}_early.lib $slews $checks \
  [dict get $outputs min] [dict get $outputs min_slew] 320
file delete $model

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
  write_abstract_lef -bloat_occupied_layers $views/ising_core.lef
}
