set scratch $::env(SCRATCH_DIR)
set_thread_count 8

proc read_names {path} {
  set names {}
  set input [open $path]
  foreach name [split [read $input] \n] {
    if {[string trim $name] ne ""} {
      dict set names [string trim $name] 1
    }
  }
  close $input
  return $names
}
set patch [read_names $::env(PATCH_NETS)]
set near [read_names $::env(NEAR_NETS)]

# WINDOW
# Nets near the patch keep their wires as FIXED, which the router checks
# against but neither rips up nor writes back. The others are left out, and
# the count of the NETS section follows.
set input [open $scratch/patched.def]
set lines [split [read $input] \n]
close $input
set kept {}
set section ""
set keep 1
set fixed 0
set count 0
foreach line $lines {
  if {[regexp {^NETS } $line]} {
    set section NETS
    lappend kept NETS_COUNT
    continue
  }
  if {[regexp {^END NETS} $line]} {
    set section ""
  } elseif {$section eq "NETS" && [regexp {^    - (\S+)} $line -> name]} {
    set fixed [dict exists $near $name]
    set keep [expr {$fixed || [dict exists $patch $name]}]
    incr count $keep
  } elseif {$section eq "NETS" && $fixed} {
    regsub {^( *\+ )ROUTED } $line {\1FIXED } line
  }
  if {$section ne "NETS" || $keep} {
    lappend kept $line
  }
}
set output [open $scratch/window.def w]
puts -nonewline $output [string map [list NETS_COUNT "NETS $count ;"] [join $kept \n]]
close $output
utl::info FLW 77 "$count nets in the scratch window"

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $scratch/window.def
set block [ord::get_db_block]

foreach name [dict keys $patch] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 78 "patch net $name is not in the window"
  }
  grt::add_net_to_route $net
}

# GLOBAL ROUTE
# The top's route settings, so that the patch obeys the same rules.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

set vias_before {}
foreach via [$block getVias] {
  dict set vias_before [$via getName] 1
}

pin_access
global_route -congestion_report_file $scratch/congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $scratch/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
utl::info FLW 71 "detailed route: $violations violations"
if {$violations > 0} {
  utl::error FLW 72 "the patch's detailed route has $violations violations, see $scratch/route_drc.rpt"
}

# ROUTED NETS
# Only the patch's nets, without their connections, and only the vias
# that the router made, go to the splice.
write_def $scratch/routed.def
set input [open $scratch/routed.def]
set output [open $scratch/patch_routes.def w]
set section ""
set entry ""
set new_vias {}
set net_entries {}
while {[gets $input line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
      puts $output $line
    } elseif {[regexp {^(VIAS|NETS) } $line -> section]} {
      set entry ""
    }
    continue
  }
  if {[regexp {^END (VIAS|NETS)} $line]} {
    set section ""
    continue
  }
  append entry " " [string trim $line]
  if {![string match "*;" $line]} {
    continue
  }
  set tokens [regexp -all -inline {\S+} $entry]
  set name [lindex $tokens 1]
  if {$section eq "VIAS" && ![dict exists $vias_before $name]} {
    lappend new_vias "    [join $tokens { }]"
  } elseif {$section eq "NETS" && [dict exists $patch $name]} {
    set i 2
    while {[lindex $tokens $i] eq "("} {
      incr i 4
    }
    set routing [string map {" NEW " "\n      NEW "} [join [lrange $tokens $i end] { }]]
    lappend net_entries "    - $name\n      $routing"
  }
  set entry ""
}
close $input
if {[llength $new_vias]} {
  puts $output "VIAS [llength $new_vias] ;\n[join $new_vias \n]\nEND VIAS"
}
puts $output "NETS [llength $net_entries] ;\n[join $net_entries \n]\nEND NETS\nEND DESIGN"
close $output
if {[llength $net_entries] != [dict size $patch]} {
  utl::error FLW 74 "[llength $net_entries] of [dict size $patch] patch nets written for the splice"
}
utl::info FLW 75 "[llength $net_entries] routed nets and [llength $new_vias] new vias written for the splice"
