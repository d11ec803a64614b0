read_db $::env(DATABASE)
set block [ord::get_db_block]

# PATCH CELLS
set input [open $::env(PATCH_CELLS)]
set cells {}
foreach line [split [read $input] \n] {
  if {[regexp {^cell (added|spare) (\S+)$} $line -> kind name]} {
    lappend cells $name
  }
}
close $input

set xs {}
set ys {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch cell $name is not in the database"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  select -type Inst -name $name -highlight 0
}

# PATCH NETS
set input [open $::env(PATCH_NETS)]
foreach name [split [read $input] \n] {
  if {[string trim $name] ne ""} {
    select -type Net -name [string trim $name] -highlight 1
  }
}
close $input

# PICTURE
# The patch's extent with five microns round it. Only the patch's cells and
# nets are drawn highlighted over the placement, since release 1.0's wiring
# covers them otherwise.
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 5}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 5}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 5}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 5}]]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} $::env(OUTPUT)
puts "[llength $cells] patch cells highlighted over $area"
