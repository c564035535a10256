# Share of SLVT cells in the final layout LAYOUT_DEF. Macros and the physical cells (taps, fill and
# decaps) do not count.

source [file join [file dirname [info script]] layout_read.tcl]

set limit_pct 32.0

set count [dict create L 0 R 0 SL 0]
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
