# Netlist tracing for scan stitching and its check: clock roots, synchronizer stages and chains.

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_flop $inst] && ![string match ICG* [$master getName]]}
}

# The port at the root of a clock pin, through repeaters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$what getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# The flops within three gates before a data pin.
proc sources_of {iterm} {
  set found {}
  set pins [list $iterm]
  for {set depth 0} {$depth < 3 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      lassign [driver_of [$pin getNet]] kind what
      if {$kind ne "pin"} {
        continue
      }
      set inst [$what getInst]
      if {[is_flop $inst]} {
        lappend found $inst
      } elseif {[is_gate $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set pins $next
  }
  return $found
}

# The flop data pins within three gates after a flop's output; empty if anything else is reached.
# Scan inputs do not count, since they carry data in shift only.
proc loads_of {inst} {
  set flop_pins {}
  set other 0
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set other 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_flop $load]} {
          if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend flop_pins $iterm
          }
        } elseif {[is_gate $load]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          set other 1
        }
      }
    }
    set nets $next
  }
  expr {$other || [llength $nets] ? [list] : $flop_pins}
}

# The second stage of a synchronizer whose first stage this is, else empty. A first stage takes its
# data from a flop of another clock and feeds one flop of its own clock, and nothing else; held data
# that the synchronizers qualify feed far more.
proc second_stage {inst} {
  set clock [clock_root [$inst findITerm CLK]]
  set foreign 0
  foreach source [sources_of [$inst findITerm D]] {
    if {[$source findITerm CLK] eq "NULL" || [clock_root [$source findITerm CLK]] ne $clock} {
      set foreign 1
    }
  }
  set loads [loads_of $inst]
  if {!$foreign || [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return {}
  }
  set next [[lindex $loads 0] getInst]
  expr {[clock_root [$next findITerm CLK]] eq $clock ? $next : [list]}
}

proc first_stage {inst} {
  expr {[second_stage $inst] ne ""}
}

# The flops of a chain from the scan input's net, and "end" if it reaches the scan output's net.
proc chain_flops {net out_net} {
  set flops {}
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set nets [list $net]
    set next NULL
    while {[llength $nets]} {
      set nets [lassign $nets here]
      if {$here eq $out_net} {
        lappend flops end
        return $flops
      }
      foreach iterm [$here getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $load]} {
          set next $load
        } elseif {[is_repeater $load]} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}
