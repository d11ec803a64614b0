set_thread_count 4
read_db $::env(INPUT_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/threshold_swap.tcl
read_top_corners
# Swapped cells need the SLVT abstracts and views, which the top does not
# use yet.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach {corner process} {slow SS fast FF} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_${process}_nldm_2\[12\]*]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set parasitics [file rootname $::env(INPUT_DB)].spef
read_spef -corner slow $parasitics
read_spef -corner fast $parasitics
report_corner_slack
report_checks -path_delay max -scenes slow -fields {slew cap fanout}

# THRESHOLD SWAP
swap_to_slvt slow
report_corner_slack
report_clock_slack 8_vt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
