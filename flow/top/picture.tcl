# PICTURE
# Cells are coloured by the top-level unit that they belong to, and repair buffers are grey.
set die [$block getDieArea]
set scale [expr {900.0 / [$die dx]}]
set height [expr {round([$die dy] * $scale)}]
set colors {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf #bcbd22 #7f7f7f}

proc svg_box {box fill {stroke none}} {
  global scale height
  format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>} \
    [expr {[$box xMin] * $scale}] [expr {$height - [$box yMax] * $scale}] \
    [expr {max(1.0, ([$box xMax] - [$box xMin]) * $scale)}] [expr {max(1.0, ([$box yMax] - [$box yMin]) * $scale)}] $fill $stroke
}

set units {}
set shapes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set unit repair
  regexp {^\\?(u_[a-z_0-9]+)[./]} [$inst getName] -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit [expr {$unit eq "repair" ? "#b0b0b0" : [lindex $colors [expr {[dict size $units] % [llength $colors]}]]}]
  }
  lappend shapes [svg_box [$inst getBBox] [dict get $units $unit]]
}

set picture [file rootname $::env(OUTPUT_DB)].svg
set svg [open $picture w]
puts $svg "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"1140\" height=\"$height\" font-family=\"DejaVu Sans\" font-size=\"14\">"
puts $svg {<rect width="100%" height="100%" fill="white"/>}
puts $svg [svg_box $die none black]
puts $svg [svg_box [$block getCoreArea] none #808080]
foreach blockage [$block getBlockages] {
  puts $svg [svg_box [$blockage getBBox] #ffd0d0 #d00000]
}
puts $svg [join $shapes \n]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts $svg [svg_box $box #e8e8f0 #404060]
    puts $svg [format {<text x="%.1f" y="%.1f" font-size="11">%s %s</text>} \
      [expr {[$box xMin] * $scale + 2}] [expr {$height - ([$box yMin] + [$box yMax]) / 2 * $scale}] \
      [lindex [split [regsub {/u_macro$} [$inst getName] {}] /] end] [$inst getOrient]]
  }
}
set y 30
dict for {unit color} $units {
  puts $svg "<rect x=\"920\" y=\"[expr {$y - 12}]\" width=\"14\" height=\"14\" fill=\"$color\"/><text x=\"940\" y=\"$y\">$unit</text>"
  incr y 22
}
puts $svg "</svg>"
close $svg
exec convert $picture [file rootname $::env(OUTPUT_DB)].png
