set_thread_count 4
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(TILE_DATABASE)

# LIBRARIES
set corner $::env(CORNER)
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]]
foreach flavor {R L SL} {
  if {[lsearch -glob $masters *_ASAP7_75t_$flavor] < 0} continue
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2\[12\]*]] {
    read_liberty $lib
  }
}
foreach master $masters {
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
  }
}

# TIMING MODEL
# The view clock has no driving cell, since write_timing_model would add its delay to every arc.
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name spin_tile_$corner -cell_name spin_tile $::env(TILE_LIB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
