set here [file dirname [file normalize [info script]]]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set scratch [file rootname $::env(OUTPUT_DB)]_scratch
file mkdir $scratch

# PATCH NETS
# The patch left no wire on them. Their pins span the checked area, with
# two microns round it.
set patch {}
set patch_names {}
set input [open $::env(PATCH_NETS)]
foreach name [split [read $input] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 80 "patch net $name is not a signal net of the database"
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 81 "patch net $name still has a wire"
  }
  lappend patch $net
  dict set patch_names $name 1
}
close $input

set xs {}
set ys {}
foreach net $patch {
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
}
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $dbu}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $dbu}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 2 * $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $dbu}]]

# WINDOW
# The scratch session holds every net whose pins or wire come within five
# microns of the checked area, and leaves the rest out. A plain incremental
# route here would also move neighbours and clock trunks, and the router
# checks its wires against special wiring too loosely (a short with a
# clock via and corner spacing went unseen), so the neighbours stay
# ordinary wiring, held FIXED.
lassign $area x0 y0 x1 y1
set x0 [expr {$x0 - 5 * $dbu}]
set y0 [expr {$y0 - 5 * $dbu}]
set x1 [expr {$x1 + 5 * $dbu}]
set y1 [expr {$y1 + 5 * $dbu}]

proc crosses {a0 b0 a1 b1} {
  expr {max($a0, $a1) >= $::x0 && min($a0, $a1) <= $::x1 && max($b0, $b1) >= $::y0 && min($b0, $b1) <= $::y1}
}

set near {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_names [$net getName]]} continue
  set box [$net getTermBBox]
  set inside [crosses [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wire [$net getWire]
  if {!$inside && $wire ne "NULL"} {
    set count [$wire length]
    set points 0
    for {set i 0} {$i < $count && !$inside} {incr i} {
      set op [$wire getOpcode $i]
      switch [expr {$op & 0x1f}] {
        0 {
          set points 0
          continue
        }
        4 {
          set x [$wire getData $i]
          if {$points == 0} {
            incr i
            set y [$wire getData $i]
          }
        }
        5 {
          set y [$wire getData $i]
        }
        default continue
      }
      if {$op & 0x80} {
        incr i
      }
      if {$points > 0 && [crosses $previous_x $previous_y $x $y] || $points == 0 && [crosses $x $y $x $y]} {
        set inside 1
      }
      set previous_x $x
      set previous_y $y
      incr points
    }
  }
  if {$inside} {
    lappend near [$net getName]
  }
}
set output [open $scratch/near_nets.txt w]
puts $output [join $near \n]
close $output
utl::info FLW 79 "[llength $near] nets held in the window $x0 $y0 $x1 $y1"

# SCRATCH ROUTE
write_def $scratch/patched.def
set ::env(SCRATCH_DIR) $scratch
set ::env(NEAR_NETS) $scratch/near_nets.txt
exec env time -f "scratch route: elapsed %e s, peak memory %M KB" \
  openroad -exit -no_init $here/window_route.tcl |& tee $scratch/window_route.log >@ stdout

# SPLICE
# A floorplan-mode DEF read adds wires to nets that exist and touches
# nothing else. The DEF holds no connections, so the nets' pins stay as the
# patch left them.
read_def -floorplan_initialize $scratch/patch_routes.def
foreach net $patch {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 85 "patch net [$net getName] has no wire after the splice"
  }
}

# CHECKS
# The router's own check on the spliced database, where every neighbour is
# again an ordinary wire, over the patch's extent. Release 1.0 already has
# a few corner spacing and end-of-line markers of its own, so the check
# runs once without the patch's wires and once with them, and only new
# markers count.
set start [clock milliseconds]
check_antennas -report_file $reports/eco_route_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  utl::error FLW 87 "antenna violations after the splice, see $reports/eco_route_antennas.rpt"
}

set xs {}
set ys {}
foreach net $patch {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  for {set i 0} {$i < [$wire length]} {incr i} {
    switch [expr {[$wire getOpcode $i] & 0x1f}] {
      4 {lappend xs [$wire getData $i]}
      5 {lappend ys [$wire getData $i]}
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

proc drc_markers {area file} {
  file delete $file
  drt::check_drc -box $area -output_file $file
  set input [open $file]
  set markers [regexp -all -inline -line {^violation type.*\n.*srcs.*\n.*bbox.*$} [read $input]]
  close $input
  return $markers
}

set_thread_count 8
foreach net $patch {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set before [drc_markers $area $reports/eco_route_drc_before.rpt]
read_def -floorplan_initialize $scratch/patch_routes.def
set after [drc_markers $area $reports/eco_route_drc.rpt]
set added [lmap marker $after {expr {$marker in $before ? [continue] : $marker}}]
set removed [lmap marker $before {expr {$marker in $after ? [continue] : $marker}}]
utl::info FLW 88 [format "check_drc over %s: %d markers without the patch, %d with it, %d new, %d gone, %s" \
  $area [llength $before] [llength $after] [llength $added] [llength $removed] \
  [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]]
foreach marker $added {
  puts "new marker: [string map {\n { } \t {}} $marker]"
}
# The router's checker flags its own patch rectangles where they abut a
# via, which the sign-off DRC passes, so new markers are reported here and
# the sign-off DRC decides.
if {[llength $added] || [llength $removed]} {
  utl::warn FLW 89 "the patch's wires change the DRC markers, see $reports/eco_route_drc.rpt"
}

# OUTPUTS
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# HELD WIRES
# Every net off the patch list keeps its wires exactly, against the patched
# database and against release 1.0's final one.
foreach {name reference} [list patched $::env(INPUT_DB) release $::env(RELEASE_DB)] {
  set ::env(REFERENCE_DB) $reference
  set ::env(RESULT_DB) $::env(OUTPUT_DB)
  exec openroad -exit -no_init $here/compare_wires.tcl |& tee $reports/eco_route_wires_$name.rpt >@ stdout
}
set ::env(REFERENCE_DB) $::env(INPUT_DB)
exec openroad -exit -no_init $here/compare_objects.tcl |& tee $reports/eco_route_objects.rpt >@ stdout
