source [file join [file dirname [info script]] .. common liberty_view.tcl]

# LIBRARIES
# The SRAMs have a typical view only, which serves every corner.
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavor {R L SL} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${process}_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# FLAT NETLIST
# The view is written from the tiles' netlists and SPEF, not from their
# Liberty views, whose lumped clock pin load put the tiles' clock about 6 ps
# late at SS against flat timing.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design ising_core
read_sdc [file join [file dirname [info script]] top_views.sdc]

# PARASITICS
# Reading the top's SPEF drops the tile side of each net that crosses a
# tile's edge. measure_clock_to_output reads the SPEF again after each load,
# so read_spef is wrapped to read the tiles' SPEF after the top's each time.
set tiles [lmap instance [get_cells -hierarchical -filter "ref_name == spin_tile" *] {get_full_name $instance}]
rename read_spef read_spef_file
proc read_spef {spef} {
  read_spef_file $spef
  foreach tile $::tiles {
    read_spef_file -path $tile $::env(TILE_SPEF)
  }
}
read_spef $::env(SPEF)
report_parasitic_annotation

# TIMING MODEL
set views $::env(VIEWS)
file mkdir $views
set model $views/ising_core_$corner.model.lib
write_timing_model -library_name ising_core_$corner -cell_name ising_core $model

# CHARACTERIZATION GRID
# The model's setup and hold are single numbers at a port slew of zero and
# without derates. Each check is measured again over the kit's slew axis at
# the data pin and at its clock's pin, once for each clock, with the
# derates of top_views.sdc.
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
