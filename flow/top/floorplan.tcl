set_thread_count 4

# LIBRARIES
source [file dirname [info script]]/libraries.tcl
set netlist [open $::env(TOP_NETLIST)]
set flavors [lsort -unique [lmap {match flavor} [regexp -all -inline {_ASAP7_75t_(SL|R|L)\M} [read $netlist]] {set flavor}]]
close $netlist
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_libraries $flavors
read_verilog $::env(TOP_NETLIST)
link_design ising_core

# A tile pin left open means that the tile views and the netlist disagree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "spin_tile"} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" && [$term getSigType] ni {POWER GROUND}} {
      utl::error FLW 3 "[$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# DIE AND ROWS
# The die is the square that holds the tile array with its channels, the west
# strip and the north strip. Its side is a whole multiple of 2.16 um, which
# holds rows (0.27), sites (0.054) and M4 tracks (0.048) alike.
proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

set channel 11.88
set west_strip 80.0
set north_strip 32.0
set margin 2.16
lassign [size_of spin_tile] tile_width tile_height
set side [expr {max($west_strip + 2 * $tile_width, $north_strip + 2 * $tile_height) + $channel}]
set side [expr {2.16 * ceil($side / 2.16)}]
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {$names eq {}} {
    utl::error FLW 1 "no instance of $master"
  }
  return [lsort -dictionary $names]
}

# place_macro puts the pins on tracks, which can push a macro past the core edge by part of a pitch.
proc place_in_core {name x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set x [expr {[$box xMax] > [$core xMax] ? $x - 0.048 : $x}]
    set y [expr {[$box yMax] > [$core yMax] ? $y - 0.048 : $y}]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 2 "$name lies outside the core"
  }
}

# TILE ARRAY
# Each tile's pin corner (east edge, northern third in R0) faces the array centre.
# The channels are 11.88 um (44 rows), so that they stay within 12 um after
# place_macro has moved the tiles onto tracks.
foreach name [instances_of spin_tile] {column row orientation} {0 0 R0 1 0 MY 0 1 MX 1 1 R180} {
  set x [expr {$east - (2 - $column) * $tile_width - (1 - $column) * $channel}]
  set y [expr {$south + $row * ($tile_height + $channel)}]
  place_in_core $name $x $y $orientation
}
set array_west [expr {$east - 2 * $tile_width - $channel}]

# WEST STRIP MEMORIES
# Flipped so that their pins face east into the link adapter.
set gap 4.0
set map_height [lindex [size_of fakeram7_2048x39] 1]
set map [instances_of fakeram7_2048x39]
set map_y [expr {$north - $map_height}]
place_in_core $map $west $map_y MY

set fifo_height [lindex [size_of fakeregfile_64x64] 1]
set fifos [instances_of fakeregfile_64x64]
set fifo_y $map_y
foreach pattern {*rx_fifo* *tx_fifo*} {
  set fifo_y [expr {$fifo_y - $gap - $fifo_height}]
  place_in_core [lsearch -inline -glob $fifos $pattern] $west $fifo_y MY
}

# KEEP-OUT
# The process monitor corner takes no cells and no routing on M1 to M4.
set keepout 30.0
set die_box [$block getDieArea]
set keepout_box [list [expr {[$die_box xMax] - [ord::microns_to_dbu $keepout]}] [expr {[$die_box yMax] - [ord::microns_to_dbu $keepout]}] \
  [$die_box xMax] [$die_box yMax]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# Rows stop short of the keep-out, so that no tap or endcap lands in it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} continue
  set sites [expr {([lindex $keepout_box 0] - [$box xMin]) / $site_width}]
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites $site_width
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# The link ports are on the west edge beside the FIFOs, on M6 so that they
# can cross the FIFOs' M1 to M4 obstructions. The other ports are on the south
# edge of the west strip. The ports that reach the tiles (core_clk, their
# scan chains and the enable) come in at the foot of the channel between the
# southern tiles instead, which is the shortest way to the tile pins. For
# core_clk this keeps the trunk to the tiles short, because the top's
# registers are clocked after the tiles' own insertion delay in any case.
set link_pins {}
set south_pins {}
set channel_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set to_tile 0
  foreach term [[$port getNet] getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "spin_tile"} {
      set to_tile 1
    }
  }
  if {[string match link_* $name]} {
    lappend link_pins $name
  } elseif {$to_tile} {
    lappend channel_pins $name
  } else {
    lappend south_pins $name
  }
}

set channel_west [expr {$array_west + $tile_width}]
set_io_pin_constraint -region left:$fifo_y-[expr {$map_y - $gap}] -pin_names $link_pins
set_io_pin_constraint -region bottom:[expr {$west + 2}]-[expr {$array_west - 2}] -pin_names $south_pins
set_io_pin_constraint -region bottom:[expr {$channel_west + 1}]-[expr {$channel_west + $channel - 1}] -pin_names $channel_pins
set_pin_length -hor_length 0.5 -ver_length 0.5
place_pins -hor_layers M6 -ver_layers M5 -exclude top:* -exclude right:*

write_db $::env(OUTPUT_DB)
