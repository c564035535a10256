# Checks of the layout after the ECO route: opens, design rules, placement, and room beside the clock wires.

source $::env(PNR_TCL)
set out $::env(ROUTE_DIR)
read_db $out/mvr.odb
set block [ord::get_db_block]

# The database must hold the layout of the DEF, which the shell compares with this copy.
write_def $out/readback.def

# routed nets, changed and released
set routed {}
foreach path [list $::env(ROUTE_NETS) $out/released_nets.txt] {
  set file [open $path]
  foreach name [split [read $file] \n] {
    set net [$block findNet [string trim $name]]
    if {$net ne "NULL"} {
      lappend routed $net
    }
  }
  close $file
}

# opens, design rules and placement
set faults [count_wiring_faults]
drt::check_drc -output_file $out/check_drc.rpt
set file [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set placement [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
if {$placement} {
  puts "placement: $message"
}

# clock spacing
# Held clock wires enter the scratch route as special wires, without their non-default rule, so the
# router spaces new wires from them by the layer's own rule. New segments nearer a clock wire than
# the clock rule's spacing are listed.
proc segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      lappend segments [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $segments
}
set bin 2000
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach layer_rule [$rule getLayerRules] {
    set spacing([[$layer_rule getLayer] getName]) [$layer_rule getSpacing]
  }
  foreach segment [segments $net] {
    lassign $segment layer x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        lappend clock($layer,$x,$y) [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
}
set close 0
foreach net $routed {
  foreach segment [segments $net] {
    lassign $segment layer x0 y0 x1 y1
    if {![info exists spacing($layer)]} {
      continue
    }
    set reach $spacing($layer)
    array unset near
    for {set x [expr {($x0 - $reach) / $bin}]} {$x <= ($x1 + $reach) / $bin} {incr x} {
      for {set y [expr {($y0 - $reach) / $bin}]} {$y <= ($y1 + $reach) / $bin} {incr y} {
        if {![info exists clock($layer,$x,$y)]} {
          continue
        }
        foreach other $clock($layer,$x,$y) {
          lassign $other name a0 b0 a1 b1
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          if {hypot($dx, $dy) < $reach} {
            set near($name) 1
          }
        }
      }
    }
    if {[array size near] > 0} {
      incr close
      puts "near a clock wire: [$net getName] on $layer, within $reach of [join [array names near] {, }]"
    }
  }
}

puts "check: [llength $routed] routed nets, $faults wiring faults, $violations design rule violations,\
  placement [expr {$placement ? "illegal" : "legal"}], $close new segments nearer a clock wire than its rule's spacing"
if {$faults > 0 || $violations > 0 || $placement} {
  error "the routed layout has $faults wiring faults, $violations design rule violations and\
    [expr {$placement ? "an illegal" : "a legal"}] placement"
}
