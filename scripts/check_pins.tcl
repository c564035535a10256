# Every port of the final layout LAYOUT_DEF on its edge: descriptors north, window stream west, vectors
# east, and APB, scan, clocks and resets south.

source [file join [file dirname [info script]] layout_read.tcl]

set edges {desc_* north pix_* west vec_* east apb_* south scan_* south clk south rst_n south pclk south presetn south}

set die [$block getDieArea]
set placed [dict create north 0 west 0 east 0 south 0]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no edge in the plan"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend problems "$name has no pin"
    continue
  }
  set on_edge 1
  foreach box $boxes {
    set touched {}
    if {[$box yMax] >= [$die yMax]} { lappend touched north }
    if {[$box yMin] <= [$die yMin]} { lappend touched south }
    if {[$box xMin] <= [$die xMin]} { lappend touched west }
    if {[$box xMax] >= [$die xMax]} { lappend touched east }
    if {$touched ne [list $wanted]} {
      lappend problems "$name is on [expr {[llength $touched] ? "the [join $touched { and }]" : {no}}] edge, not $wanted"
      set on_edge 0
      break
    }
  }
  if {$on_edge} {
    dict incr placed $wanted
  }
}

set good [tcl::mathop::+ {*}[dict values $placed]]
set figure [format "north %d, west %d, east %d, south %d" [dict get $placed north] [dict get $placed west] \
  [dict get $placed east] [dict get $placed south]]
if {[llength $problems]} {
  puts "FAIL pin-edges: [lindex $problems 0] ([llength $problems] of [expr {$good + [llength $problems]}] ports off their edge)"
} else {
  puts "PASS pin-edges: all $good ports on their edges ($figure)"
}
