set_thread_count 4
read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Every layer from M5 to M9 carries straps across the one below, and vias only
# join neighbouring layers. A via stack over a missing layer leaves a pad wider
# than M6 or M7 may be (640 nm), which the deck rejects.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
# M7 carries the top's signals over the tiles, so it has one strap of each net
# per mesh pitch. That leaves 89% of its tracks over a tile.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# The mesh pitch is 10.8 um, since at 21.6 the drop reached 2.08% of the
# supply at the TX FIFO in the west strip, against the top's 2.0%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than pdngen's default, which breaks the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set master [$inst getMaster]
    set box [lindex [[lindex [[$master findMTerm VDD] getMPins] 0] getGeometry] 0]
    dict lappend masters [[$box getTechLayer] getName] [$master getName]
  }
}

# The tiles bring their supply out on M6 straps, which the core M7 straps cross.
define_pdn_grid -name tiles -macro -cells [lsort -unique [dict get $masters M6]] -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The memories have M4 rails, crossed by fine M5 straps over each macro that
# meet the core M6 straps.
define_pdn_grid -name memories -macro -cells [lsort -unique [dict get $masters M4]] -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
