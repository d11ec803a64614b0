# Liberty of one corner for every master in the block. The SRAMs have a
# typical view only, which serves every corner. A hardened block takes its
# own view of the corner from BLOCK_VIEWS.
proc read_corner_views {corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set process [dict get {slow SS typical TT fast FF} $corner]
  set flavors {}
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict set flavors $flavor 1
    }
  }
  foreach flavor [dict keys $flavors] {
    foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${process}_nldm_2\[12\]*]] {
      read_liberty $lib
    }
  }
  foreach block [dict keys $blocks] {
    set lib $::env(PLATFORM_DIR)/lib/NLDM/$block.lib
    if {![file exists $lib]} {
      set lib $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
    read_liberty $lib
    # early view of a hardened block
    set early $::env(BLOCK_VIEWS)/${block}_${corner}_early.lib
    if {[file exists $early]} {
      read_liberty -min $early
    }
  }
}
