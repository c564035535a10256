# Routes the nets that the metal-only ECO changed, in a scratch session where every other wire is held.

source $::env(PNR_TCL)
source [file join [file dirname [info script]] route_wires.tcl]
set ::env(LAYOUT_DEF) $::env(ROUTE_DEF)
source [file join [file dirname [info script]] .. scripts layout_read.tcl]
set out $::env(ROUTE_DIR)

proc read_names {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $file
  return $names
}

proc is_clock {net} {
  expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}
}

# changed nets
# A listed net that is not in the layout was left without pins by the patch and removed.
set removed {}
foreach name [read_names $::env(ROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  set changed($name) 1
}

# taken spares and the pins that the patch joined to changed nets
# A spare's output is open in release 1.2, so a taken spare drives a changed net.
set spare_pins {}
foreach name [read_names $::env(ROUTE_SPARES)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "taken spare $name is not in the layout"
  }
  set drives 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists changed([$net getName])]} {
      lappend spare_pins $iterm
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        incr drives
      }
    }
  }
  if {$drives == 0} {
    error "taken spare $name drives no changed net"
  }
}
puts "taken spares: [llength [read_names $::env(ROUTE_SPARES)]] with [llength $spare_pins] pins on changed nets"

# The router moves wires that are already in place to make way, dont_touch or not. Special wires it
# leaves alone, so every held net becomes a special net with its shapes as special wires. The changed
# nets keep the wire that the patch left on them: the router keeps what still leads to their pins,
# takes off the branches to pins they lost, and adds the ways to their new pins. The wire of each
# held signal net is kept as ops, so that a net released below gets it back.
set held 0
set shapes 0
set unlisted {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[info exists changed([$net getName])]} {
    continue
  }
  if {$wire ne "NULL"} {
    if {[$net getSigType] eq "SIGNAL" && ![is_clock $net]} {
      set saved([$net getName]) [wire_ops $net]
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unlisted [$net getName]
  }
  $net setSpecial
  incr held
}
if {[llength $unlisted] > 0} {
  error "[llength $unlisted] nets have pins but no wire and are not listed as changed: [lrange $unlisted 0 9]"
}
puts "changed nets: [array size changed], listed but not in the layout [llength $removed]"
puts "held nets: $held with $shapes shapes made special"

# fingerprint of every special wire, before and after the route
proc special_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          lappend boxes [list $name {*}[$box getViaXY]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend wires [$net getName] $boxes
  }
  return $wires
}
set before [special_wires $block]

# Held signal nets that stand in the way are released: made plain again with their own wire, which
# the router may then move like that of the changed nets. A clock net is never released.
set released {}
proc release {net} {
  global released saved
  odb::dbNet_destroySWires $net
  $net clearSpecial
  replay_wire $net $saved([$net getName])
  lappend released [$net getName]
}

# held signal nets with wires or vias near a box on M1 to M3, the layers of pin access
# The index of their shapes, in tiles of 2 um, is built at the first call.
set tile [expr {2 * $dbu}]
proc held_nets_near {left bottom right top} {
  global block tile lower_shapes
  if {![info exists lower_shapes]} {
    set lower_shapes [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach special [$net getSWires] {
        foreach box [$special getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            set via [expr {$via eq "NULL" ? [$box getBlockVia] : $via}]
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          if {$layer ni {M1 M2 M3}} {
            continue
          }
          set shape [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
            for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
              dict lappend lower_shapes $tx,$ty $shape
            }
          }
        }
      }
    }
  }
  set found {}
  for {set tx [expr {$left / $tile}]} {$tx <= $right / $tile} {incr tx} {
    for {set ty [expr {$bottom / $tile}]} {$ty <= $top / $tile} {incr ty} {
      if {![dict exists $lower_shapes $tx,$ty]} {
        continue
      }
      foreach shape [dict get $lower_shapes $tx,$ty] {
        lassign $shape net x0 y0 x1 y1
        if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top && [$net isSpecial] && $net ni $found} {
          lappend found $net
        }
      }
    }
  }
  return $found
}

# route
# New wiring goes on the layers of SIGNAL_LAYERS, M2 to M5, so that M6 to M9 and the vias V5 to V8 keep
# every shape of release 1.2. The global route gives the guides on those layers, and the detailed route
# stops at their top layer. It routes anew, however, every net with wire above its top layer, and would
# so drop the M6 or M7 wire of a changed or released net. Where such a net has that wire, the detailed
# route keeps the layout's top layer (ROUTE_TOP_LAYER) and the nets are held to SIGNAL_LAYERS as far as
# the router can, which the compare step then checks.
source [file join [file dirname [info script]] .. flow route_layers.tcl]
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer signal_top
set signal_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
proc above_signal_layers {net} {
  global signal_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via [expr {$via eq "NULL" ? [$shape getVia] : $via}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $signal_level} {
      return 1
    }
  }
  return 0
}
proc route {round} {
  global out block bottom_layer signal_top changed released
  set nets {}
  set upper {}
  foreach name [concat [array names changed] $released] {
    set net [$block findNet $name]
    lappend nets $net
    if {[above_signal_layers $net]} {
      lappend upper $name
    }
  }
  set top_layer $signal_top
  if {[llength $upper] > 0} {
    set top_layer $::env(ROUTE_TOP_LAYER)
    route_nets_on_layers $nets $::env(SIGNAL_LAYERS)
  }
  puts "round $round: detailed route up to $top_layer, nets with wire above $signal_top: [llength $upper] [lrange $upper 0 9]"
  file delete -force $out/held_route_drc.rpt
  global_route -congestion_report_file $out/held_congestion.rpt -verbose
  set status [catch {detailed_route -output_drc $out/held_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1} message]
  if {$status} {
    puts "round $round: the router stopped: $message"
  }
  set file [open $out/held_route_drc.rpt a]
  if {$status} {
    puts $file "router stopped: $message"
  }
  close $file
}
route 0

# Up to three rounds release the held signal nets that the violations name, and those with wire or
# vias within half a micron of a violation on the lower layers, where they can bar a spare's pin.
for {set round 1} {$round <= 3} {incr round} {
  set file [open $out/held_route_drc.rpt]
  set report [read $file]
  close $file
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $report] {set name}]
  set blocking {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[is_clock $net]} {
      error "the route of the changed nets is blocked by the clock net $name"
    }
    lappend blocking $net
  }
  set reach [expr {$dbu / 2}]
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
    foreach net [held_nets_near [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
        [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]] {
      if {![is_clock $net] && $net ni $blocking} {
        lappend blocking $net
      }
    }
  }
  if {[llength $blocking] == 0} {
    break
  }
  foreach net $blocking {
    release $net
  }
  puts "round $round: [llength $blocking] held nets released"
  route $round
}
set file [open $out/held_route_drc.rpt]
set report [read $file]
close $file
set violations [regexp -all -line {^violation type} $report]
set stopped [regexp -all -line {^router stopped} $report]
puts "violations left: $violations, held nets released: [llength $released]"
set file [open $out/released_nets.txt w]
puts $file [join $released \n]
close $file
if {$violations > 0 || $stopped > 0} {
  error "the route of the changed nets ends with $violations violations ($out/held_route_drc.rpt)"
}

# held wires
set after [special_wires $block]
set moved 0
foreach {name boxes} $after {
  set wires($name) $boxes
}
foreach {name boxes} $before {
  if {$name in $released} {
    continue
  }
  if {![info exists wires($name)] || $wires($name) ne $boxes} {
    incr moved
    puts "held net $name changed in the route"
  }
}
puts "held nets with changed wiring: $moved of [expr {[llength $before] / 2 - [llength $released]}]"
if {$moved > 0} {
  error "the route changed $moved held nets"
}

# new wiring, op by op, for the ECO's database
set file [open $out/routed_wires.txt w]
foreach name [concat [array names changed] $released] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net $name was not routed"
    }
    continue
  }
  puts $file [list net $name]
  foreach op [wire_ops $net] {
    puts $file $op
  }
}
close $file

write_def $out/held.def
