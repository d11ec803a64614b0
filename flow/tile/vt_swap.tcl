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
source [file join [file dirname [info script]] .. common threshold_swap.tcl]
swap_to_slvt slow
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $design_dir/8_vt.odb
