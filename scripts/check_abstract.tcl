# The hand-off abstract ABSTRACT_LEF against the final layout LAYOUT_DEF: the macro's size is the die's,
# and every port is a pin of the abstract with the layout's shapes, layer by layer.

source [file join [file dirname [info script]] layout_read.tcl]
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster mvr]
if {$master eq "NULL"} {
  puts "FAIL abstract: $::env(ABSTRACT_LEF) defines no macro mvr"
  exit 1
}
set die [$block getDieArea]
set problems {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems [format "size %.3f x %.3f um, die %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# shapes as {layer xmin ymin xmax ymax}, from the die's lower left corner
proc shapes_of_bterm {bterm die} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  lsort $shapes
}
proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

set ports 0
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    lappend problems "[$bterm getName] has no pin in the abstract"
    continue
  }
  if {[shapes_of_bterm $bterm $die] ne [shapes_of_mterm $mterm]} {
    incr moved
    if {$moved <= 5} {
      lappend problems "[$bterm getName] is [shapes_of_mterm $mterm] in the abstract and [shapes_of_bterm $bterm $die] in the layout"
    }
  }
}
set signal_mterms [llength [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm} }]]
if {$signal_mterms != $ports} {
  lappend problems "$signal_mterms signal pins in the abstract, $ports ports in the layout"
}
if {$moved > 5} {
  lappend problems "[expr {$moved - 5}] more pins differ"
}

set figure [format "%.3f x %.3f um, %d pins" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $ports]
if {[llength $problems]} {
  puts "FAIL abstract-layout: $figure: [join $problems {; }]"
  exit 1
}
puts "PASS abstract-layout: $figure, each with the layout's shapes"
