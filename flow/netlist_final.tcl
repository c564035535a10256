# Netlist of the final layout for the equivalence check, read from the router's database.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# scan outputs, which the RTL ties off
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out ports in $::env(NETLIST_DB)"
}

# Taps, fill and decaps are found as masters without a signal pin, so that a new filler or tap name
# cannot slip into the compared netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $removed scan outputs and [llength $physical] physical-only masters left out"
