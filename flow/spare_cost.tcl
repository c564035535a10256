# Cost of the spare cells in a final layout: cells, area and leakage at the slow corner, all cells against
# the spares. Fill, decap and tap cells are left out of the counts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out [open $::env(SPARE_COST_REPORT) w]

set counted {}
set spares {}
set area(all) 0.0
set area(spare) 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match -nocase "*FILLER*" [$master getName]] \
      || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  lappend counted [$inst getName]
  set area(all) [expr {$area(all) + $cell_area}]
  if {[string match "spare_*" [$inst getName]]} {
    lappend spares [$inst getName]
    set area(spare) [expr {$area(spare) + $cell_area}]
  }
}

# leakage at the slow corner: the design's total from the group summary, and the spares summed instance by
# instance
proc report_lines {args} {
  set path [file join $::env(RESULTS_DIR) spare_cost_power.txt]
  report_power -corner slow {*}$args > $path
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text \n]
}
set leakage(all) ""
foreach line [report_lines] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> inner switching leak total]} {
    set leakage(all) $leak
  }
}
set leakage(spare) 0.0
set internal(spare) 0.0
set rows 0
foreach line [expr {[llength $spares] ? [report_lines -instances [get_cells spare_*]] : {}}] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> inner switching leak total name]} {
    set leakage(spare) [expr {$leakage(spare) + $leak}]
    set internal(spare) [expr {$internal(spare) + $inner}]
    incr rows
  }
}
if {$leakage(all) eq "" || $rows != [llength $spares]} {
  error "spare_cost: power report not read (total '$leakage(all)', $rows of [llength $spares] spares)"
}
puts $out [format "cells %d spares %d" [llength $counted] [llength $spares]]
puts $out [format "area_um2 %.1f spares %.1f" $area(all) $area(spare)]
puts $out [format "leakage_slow_uW %.1f spares %.2f" [expr {$leakage(all) * 1e6}] [expr {$leakage(spare) * 1e6}]]
puts $out [format "internal_slow_uW_spares %.1f (the flops' clock pins, at the flow's default activity)" [expr {$internal(spare) * 1e6}]]
puts $out [format "clk_sinks_spare_flops %d" [llength [lsearch -all -inline $spares *_sdff*]]]
close $out
