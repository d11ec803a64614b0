set platform $::env(PLATFORM_DIR)
set design_dir $::env(DESIGN_DIR)
set_thread_count 4

# Slow-corner Liberty for every threshold flavour and macro in the block.
# The macros have a typical view only.
proc read_slow_libraries {} {
  global platform
  set flavours {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      dict set flavours $tag 1
    }
  }
  foreach tag [dict keys $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
    }
  }
  foreach name [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$name.lib
  }
}
