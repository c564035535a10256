# The ECO's database with the new wiring of the routed nets, its DEF and its netlist.

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set out $::env(ROUTE_DIR)

# new wiring
source [file join [file dirname [info script]] route_wires.tcl]
set nets {}
set file [open $out/routed_wires.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend nets [lindex $line 1]
    set ops([lindex $line 1]) {}
  } else {
    lappend ops([lindex $nets end]) $line
  }
}
close $file
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "routed net $name is not in the ECO's database"
  }
  replay_wire $net $ops($name)
}
puts "wiring: [llength $nets] routed nets"

write_db $out/mvr.odb
write_def $out/mvr.def

# Netlist without the cells that have no signal pins (fill, decap and taps), as the flow writes it.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/mvr.v
