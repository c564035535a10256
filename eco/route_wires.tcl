# Regular wiring of a net as a list of encoder ops, and back, for the ECO's route scripts.

# Opcodes of the wire decoder: 0 path, 1 junction, 2 short, 4 point, 5 point with extension,
# 6 block via, 7 tech via, 8 rect, 9 instance pin, 10 port, 12 end. Virtual wires (3) and rule
# changes inside a path (11) are refused, since the router was not seen to write them.
proc wire_ops {net} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        set rule [$decoder getRule]
        set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType] $rule]
      }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      default { error "net [$net getName]: wire opcode $op is not handled" }
    }
  }
  return $ops
}

# The ops are replayed in their order, so a junction names the same point as where they were read
# once its number is mapped to the one that the encoder gives. Any wire that the net has goes first.
proc replay_wire {net ops} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach line $ops {
    set words [lassign $line op]
    switch $op {
      path {
        lassign $words layer type rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type [$block findNonDefaultRule $rule]
        }
      }
      junction {
        lassign $words id type
        $encoder newPath $point($id) $type
      }
      short {
        lassign $words id layer type
        $encoder newPathShort $point($id) [$tech findLayer $layer] $type
      }
      point {
        lassign $words id x y extension
        if {$extension eq ""} {
          set point($id) [$encoder addPoint $x $y]
        } else {
          set point($id) [$encoder addPoint $x $y $extension 0]
        }
      }
      via {
        lassign $words id name
        set point($id) [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $words id name
        set point($id) [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$words
      }
      iterm {
        lassign $words inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $words 0]]
      }
      default { error "net [$net getName]: unknown wire op $op" }
    }
  }
  $encoder end
}
