# Traces every scan chain of the layout LAYOUT_DEF from scan_in[i] to scan_out[i], counting its flops
# and the inversions on the way, and writes the netlist for the shift simulation.
# Writes CHAINS_TABLE (an include for the testbench) and CHAINS_NETLIST.

source [file join [file dirname [info script]] .. scripts layout_read.tcl]

set chains 16

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} [$master getName]
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

# The scan inputs reached from a net through buffers and inverters, each with its inversion count.
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending here inversions]
    if {[dict exists $seen $here]} {
      continue
    }
    dict set seen $here 1
    foreach iterm [$here getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst $inversions
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inversions + [is_inverter $master]}]
          }
        }
      }
    }
  }
  return $found
}

# The scan output port reached from a net through buffers and inverters, with its inversion count.
proc port_inversions {net port} {
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending here inversions]
    if {[dict exists $seen $here]} {
      continue
    }
    dict set seen $here 1
    if {[lsearch -exact [$here getBTerms] $port] >= 0} {
      return $inversions
    }
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inversions + [is_inverter [$inst getMaster]]}]
          }
        }
      }
    }
  }
  return -1
}

set lengths {}
set inverts {}
set on_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    error "chain $chain: no connected scan ports"
  }

  set net [$in getNet]
  set flops 0
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 2} {
      error "chain $chain forks after $flops flops, into [join [lmap {inst count} $loads {$inst getName}] {, }]"
    }
    lassign $loads inst count
    if {[dict exists $on_chains $inst]} {
      error "chain $chain meets [$inst getName] again, which is already on chain [dict get $on_chains $inst]"
    }
    dict set on_chains $inst $chain
    incr flops
    set output [$inst findITerm QN]
    set inverting 1
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
      set inverting 0
    }
    incr inversions [expr {$count + $inverting}]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "chain $chain stops at [$inst getName], whose output is open"
    }
  }

  set tail [port_inversions $net $out]
  if {$tail < 0} {
    error "chain $chain does not reach scan_out\[$chain\] after $flops flops"
  }
  if {$flops == 0} {
    error "chain $chain holds no flops"
  }
  lappend lengths $flops
  lappend inverts [expr {($inversions + $tail) % 2}]
  puts [format "chain %2d: %5d flops, %s" $chain $flops [expr {($inversions + $tail) % 2 ? "inverting" : "not inverting"}]]
}

set table [open $::env(CHAINS_TABLE) w]
puts $table "localparam int CHAINS = $chains;"
puts $table "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $table

write_verilog $::env(CHAINS_NETLIST)
