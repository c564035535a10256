# After the tree: SRAM clocks, constraints against the tree, and repair at both corners.

source $::env(PNR_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Root buffer
# A level may pull the tree's root buffer to the core's foot above the clk pin (CLOCK_ROOT_AT_PIN), so
# that the port's driver sees a short net and the root buffer drives the long one.
if {[info exists ::env(CLOCK_ROOT_AT_PIN)] && $::env(CLOCK_ROOT_AT_PIN)} {
  set port [$block findBTerm clk]
  set roots [lsearch -all -inline -glob [lmap iterm [[$port getNet] getITerms] {[$iterm getInst] getName}] clkbuf_*]
  if {[llength $roots] != 1} {
    utl::error FLW 934 "Clock tree: the clk port drives [llength $roots] root buffers, not one."
  }
  set root [$block findInst [lindex $roots 0]]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  lassign [$root getLocation] old_x old_y
  $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + round(1.08 * $dbu)}]
  $root setPlacementStatus PLACED
  utl::info FLW 935 [format "Clock tree: root buffer %s moved from (%.2f, %.2f) to the clk pin's column." [$root getName] \
    [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}]]
  estimate_parasitics -placement
}

# Whether a net carries the plain clock of a port, through buffers only; a gated branch never serves.
proc plain_clock {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# taps of the core tree: buffer outputs on the plain clk
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta::db_to_sta_pin $output]] || ![plain_clock $net clk]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $net [get_property [sta::db_to_sta_pin $output] arrival_max_rise] $x $y]
}

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, since its 25 fF pin would slow a shared
# leaf and every flop on it. The buffer hangs on the tap within 40 um whose arrival, plus about
# 20 ps through the buffer at the slow corner, comes MACRO_CLOCK_LEAD before the earliest flop that
# drives the SRAM's inputs. The early clock pays part of the SRAM's 50 ps hold time, which would
# otherwise take several hold buffers on every input in the channels. A tap serves two SRAM buffers
# at most, unless the level allows more: with the clock gates nearer the root (release 1.5) the
# ungated tree has fewer buffers, and with one buffer a tap a bank found only a tap 38 ps after its
# aim and became the latest sink of the tree (342.5 ps at SS in R42, against 350 ps of insertion
# allowed).
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_delay 20.0
# A level with more SRAMs over the same row may let a tap serve more of them (MACRO_CLOCK_TAP_SHARE)
# and reach further for one (MACRO_CLOCK_REACH, um). A buffer on a tap more than MACRO_CLOCK_PIN_SIDE um
# away (40 by default) stands beside the tap's driver and drives the long wire itself, so the tap's
# own sinks keep their arrival.
set share [expr {[info exists ::env(MACRO_CLOCK_TAP_SHARE)] ? $::env(MACRO_CLOCK_TAP_SHARE) : 2}]
set reach [expr {[info exists ::env(MACRO_CLOCK_REACH)] ? $::env(MACRO_CLOCK_REACH) : 40}]
set pin_side [expr {[info exists ::env(MACRO_CLOCK_PIN_SIDE)] ? $::env(MACRO_CLOCK_PIN_SIDE) : 40}]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set used {}
set index 0
foreach {name net_name} $::sram_clocks {
  set inst [$block findInst $name]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set earliest 1e30
  foreach start [all_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::is_clock $start]} {
      set earliest [expr {min($earliest, [get_property $start arrival_max_rise])}]
    }
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {([dict exists $used $net] && [dict get $used $net] >= $share) || $distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $buffer_delay - ($earliest - $lead))}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance $x $y]
    }
  }
  if {![llength $best]} {
    utl::error FLW 931 "Clock tree: no tap of clk within $reach um of $name."
  }
  lassign $best cost tap_net arrival distance tap_x tap_y
  dict incr used $tap_net

  # The buffer stands just off the pin edge, where the legalizer finds it a site.
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  if {$distance > $pin_side} {
    $buffer setLocation [expr {$tap_x + round(1.0 * $dbu)}] $tap_y
  } else {
    $buffer setLocation [expr {$pin_x + $side * round(1.0 * $dbu)}] [expr {$pin_y - round(0.5 * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "clknet_sram_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  incr index
  utl::info FLW 932 [format "Clock tree: %s behind %s on %s, tap at %.1f ps, %.1f um away, earliest driving flop at %.1f ps." \
    $name [$buffer getName] [$tap_net getName] $arrival $distance $earliest]
}
# Spare flops
# Each goes onto the nearest leaf of the plain clk that already clocks flops, where one more clock pin
# changes the leaf's delay by well under a picosecond. As sinks of the tree builder, the 64 spare flops
# had cost about 300 more clock buffers: the builder gave some 250 clock gates a leaf buffer each.
set leaves {}
foreach tap $taps {
  lassign $tap net arrival x y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $tap
      break
    }
  }
}
set hung 0
foreach inst [$block getInsts] {
  if {![string match spare_*_sdff* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach tap $leaves {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {![llength $best]} {
    utl::error FLW 933 "Clock tree: no leaf of clk for [$inst getName]."
  }
  # the tie net is dont_touch against repair, and lets go of the pin only here
  set tie_net [$pin getNet]
  $tie_net setDoNotTouch 0
  $pin disconnect
  $tie_net setDoNotTouch 1
  $pin connect [lindex $best 1]
  incr hung
}
utl::info FLW 934 "Clock tree: $hung spare flops hung on their nearest leaves of clk."

global_connect
detailed_placement

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MVR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency_pre_repair.rpt
repair_timing_helper

# SLVT by slack, within its budget, once repair has done what LVT can (flow/slvt_swap.tcl). Repair
# sizes every cell together before routing, so a swap ahead of it was largely sized back to LVT. The
# faster cells shorten hold paths too, so hold is repaired again, with LVT buffers.
set ::env(SLVT_REPORT) $::env(REPORTS_DIR)/4_slvt_swap.txt
source [file join [file dirname [info script]] slvt_swap.tcl]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
