# Standard cells at SS in the threshold flavors that the design uses, then the macro views.
proc read_libraries {flavors} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach flavor $flavors {
    foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2\[12\]*]] {
      read_liberty $lib
    }
  }
  foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
  }
}

proc design_flavors {} {
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|R|L)$} [[$inst getMaster] getName] -> flavor]} {
      dict set flavors $flavor 1
    }
  }
  dict keys $flavors
}
