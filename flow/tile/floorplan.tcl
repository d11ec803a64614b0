source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $design_dir/1_synth.v
link_design spin_tile

# Timing is not read until placement, so the cells have no Liberty here.
suppress_message ORD 2011

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline was fixed at RTL freeze (52% at 1:1.2) and the floorplan keeps
# it. Heights are whole multiples of 2.16 um, which holds rows (0.27) and M4
# tracks (0.048) alike, so the macros' pins and the rows share one grid.
set core_width 134.136
set core_height 162.0
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Plain flops are counted at the size of the scan flops that replace them.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}${flavour}]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "cell and macro area [format %.1f $area] um2"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.1f [expr {100 * $area / ($core_width * $core_height)}]]%"

# MACROS
# Macro k of each bank sits over or under spin group k, with its pins facing
# west into its own channel. The remote bank is mirrored so that the read
# data pins of both banks face the field adders in the middle band.
set macro_width 16.72
set macro_height 42.0
set channel 8.1
set pitch [expr {0.108 * ceil(($macro_width + $channel) / 0.108)}]
set core_top [expr {$margin + $core_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(local|remote)_bank_(\d)} $name -> bank k]} {
    error "macro $name belongs to no bank"
  }
  set x [expr {$margin + $channel + $k * $pitch}]
  if {$bank eq "local"} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $macro_height}]] -orientation R0
  } else {
    # Lifted by 0.024 um so that the mirrored pins land on M4 tracks.
    place_macro -macro_name $name -location [list $x [expr {$margin + 0.024}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Halos are whole rows and whole sites, so every row piece left beside a
# macro is at least a channel wide and gets its own end taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

# PINS
# Every signal pin lies on the east edge in its northern third.
place_signal_pins [expr {$die_height * 2 / 3}] $die_height

write_db $design_dir/2_floorplan.odb
