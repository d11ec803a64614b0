# Signal pins on M4 along one stretch of the right edge. The IO placer keeps
# no constraint in the database, so each stage that places pins sets it again.
proc place_signal_pins {from to} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $ports -region right:$from-$to
  place_pins -hor_layers M4 -ver_layers M5
}
