# Slow (SS) and fast (FF) Liberty for every threshold flavour and macro in
# the block, one corner each, as sign-off reads them. The macros have a
# typical view only, so the same view serves both corners and the SDC
# derates it.
proc read_corner_libraries {corners} {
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
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach tag [dict keys $flavours] {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${release}
      }
    }
    foreach name [dict keys $macros] {
      read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
  }
}

# Setup and hold at each corner, in ps, in lines that the run notes quote.
proc report_corner_slack {} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s %s: worst slack %.2f ps, total negative slack %.1f ps" $corner $check $worst $total]
    }
  }
}
