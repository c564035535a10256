# Share of SLVT cells among the standard cells of the layout LAYOUT_DEF, against the specification's 32%.
# Macros and the physical cells (taps, fill and decaps) do not count; the spares do. CI runs it on the
# placed design and make signoff on the final layout. The share of each unit is listed after the
# verdict: a register or named cell belongs to the first part of its name, the spares and the clock
# network (but its clock gates) to their own rows, and a cell that synthesis named anew, a clock gate
# among them, to the unit of the first named cell that it drives.

source [file join [file dirname [info script]] layout_read.tcl]

set limit_pct 32.0

# the unit of a cell, memoized; a cell whose loads lead to no named cell counts as "top"
# A clock gate takes the unit of the registers behind it, through the tree's buffers on its output.
array set unit_memo {}
proc unit_of {inst {behind_gate 0}} {
  global unit_memo
  set name [$inst getName]
  set key $behind_gate,$name
  if {[info exists unit_memo($key)]} {
    return $unit_memo($key)
  }
  set unit_memo($key) top
  if {[regexp {^spare_} $name]} {
    return [set unit_memo($key) spares]
  }
  if {[string first . $name] > 0} {
    return [set unit_memo($key) [lindex [split $name .] 0]]
  }
  set gate [string match ICG* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {$clock && !$gate && !$behind_gate} {
      return [set unit_memo($key) clock]
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [set found [unit_of [$load getInst] [expr {$clock && ($gate || $behind_gate)}]]] ni {top}} {
        return [set unit_memo($key) $found]
      }
    }
  }
  return $unit_memo($key)
}
interp recursionlimit {} 100000

set count [dict create L 0 R 0 SL 0]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "cell [$inst getName] is a $name, of no known flavour"
  }
  dict incr count $flavour
  set unit [unit_of $inst]
  dict update units $unit entry {
    if {![info exists entry]} {
      set entry {0 0}
    }
    lassign $entry all slvt
    set entry [list [incr all] [expr {$slvt + ($flavour eq "SL")}]]
  }
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  error "no cells in $layout"
}

set share_pct [expr {100.0 * [dict get $count SL] / $cells}]
set figure [format "%.1f%% of %d cells are SLVT (limit %.0f%%; LVT %d, RVT %d, SLVT %d)" $share_pct $cells $limit_pct \
  [dict get $count L] [dict get $count R] [dict get $count SL]]
if {$share_pct > $limit_pct} {
  puts "FAIL slvt-share: $figure"
} else {
  puts "PASS slvt-share: $figure"
}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] all slvt
  puts [format "  %-16s %6d cells, %6d SLVT, %5.1f%%" $unit $all $slvt [expr {100.0 * $slvt / $all}]]
}
