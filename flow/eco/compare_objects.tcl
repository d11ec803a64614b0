proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Everything of a block but its nets' wires, as text by kind and name.
proc objects {block} {
  set tech [[$block getDataBase] getTech]
  set objects {}
  dict set objects die area [box_text [$block getDieArea]]
  foreach inst [$block getInsts] {
    dict set objects instance [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  foreach term [$block getBTerms] {
    set pins {}
    foreach pin [$term getBPins] {
      set boxes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[box_text $box]}]
      lappend pins [list [$pin getPlacementStatus] $boxes]
    }
    dict set objects pin [$term getName] [list [[$term getNet] getName] [$term getSigType] [$term getIoType] $pins]
  }
  foreach net [$block getNets] {
    dict set objects net [$net getName] [list [$net getSigType] [$net isSpecial] [$net isDoNotTouch]]
  }
  set index 0
  foreach blockage [$block getBlockages] {
    dict set objects blockage [incr index] \
      [list {*}[box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  set index 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set objects obstruction [incr index] [list [[$box getTechLayer] getName] {*}[box_text $box]]
  }
  foreach row [$block getRows] {
    dict set objects row [$row getName] \
      [list [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
  }
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns X [$grid getGridPatternX $i]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns Y [$grid getGridPatternY $i]
    }
    dict set objects tracks [[$grid getTechLayer] getName] $patterns
  }
  foreach {scope owner} [list block $block tech $tech] {
    foreach rule [$owner getNonDefaultRules] {
      set layers {}
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          lappend layers [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing] [$layer_rule getWireExtension]
        }
      }
      dict set objects rule $scope/[$rule getName] [list [$rule getHardSpacing] $layers]
    }
  }
  foreach via [$block getVias] {
    set boxes [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] {*}[box_text $box]}]
    dict set objects via [$via getName] $boxes
  }
  foreach region [$block getRegions] {
    dict set objects region [$region getName] [lmap box [$region getBoundaries] {box_text $box}]
  }
  foreach group [$block getGroups] {
    dict set objects group [$group getName] [lsort [lmap inst [$group getInsts] {$inst getName}]]
  }
  return $objects
}

set start [clock milliseconds]
foreach side {reference result} variable {REFERENCE_DB RESULT_DB} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env($variable)
  set $side [objects [[$database getChip] getBlock]]
  odb::dbDatabase_destroy $database
}

# COMPARE
# The router may add vias of its own. Anything else that differs is a fault.
set compared 0
set differing {}
set added_vias {}
foreach kind [lsort -unique [concat [dict keys $reference] [dict keys $result]]] {
  set old [expr {[dict exists $reference $kind] ? [dict get $reference $kind] : {}}]
  set new [expr {[dict exists $result $kind] ? [dict get $result $kind] : {}}]
  foreach name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    incr compared
    if {![dict exists $new $name]} {
      lappend differing "$kind $name: only in the reference"
    } elseif {![dict exists $old $name]} {
      if {$kind eq "via"} {
        lappend added_vias $name
      } else {
        lappend differing "$kind $name: only in the result"
      }
    } elseif {[dict get $old $name] ne [dict get $new $name]} {
      lappend differing "$kind $name: [dict get $old $name] became [dict get $new $name]"
    }
  }
}
puts "reference $::env(REFERENCE_DB)"
puts "result    $::env(RESULT_DB)"
puts [format "compared %d objects in %.1f s: %d differ, %d vias added" \
  $compared [expr {([clock milliseconds] - $start) / 1000.0}] [llength $differing] [llength $added_vias]]
foreach line [concat $differing [lmap name $added_vias {string cat "via $name: added"}]] {
  puts "  $line"
}
if {[llength $differing]} {
  utl::error FLW 92 "[llength $differing] objects other than the patch's wires differ"
}
