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

# Latest branches
# The builder sizes its buffers by load: every gated branch starts with its -root_buf (BUFx24) and light
# nets get BUFx12. Over the 10 to 40 fF of a tree net at the slow corner, BUFx16f is 1 to 4 ps faster
# than BUFx24 and 6 to 9 ps faster than BUFx12. Round by round, the buffers on the way to the registers
# within CLOCK_TRIM_WINDOW ps of the latest take CLOCK_FAST_BUFFER, until those paths hold no other.
# The builder's own tree stays: given other buffer lists or root buffers, it built new trees whose
# latest register came up to 16 ps earlier or 40 ps later, differently in each level.
set fast_buffer [[ord::get_db] findMaster $::env(CLOCK_FAST_BUFFER)]
set registers [all_registers -rise_clock clk -clock_pins]
set resized 0
while {1} {
  set arrivals {}
  set latest -1e30
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $pin $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set leaves {}
  foreach {pin arrival} $arrivals {
    if {$arrival > $latest - $::env(CLOCK_TRIM_WINDOW)} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set count 0
  foreach leaf [dict keys $leaves] {
    set net [$block findNet $leaf]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_* [$inst getName]] && $master ne [$fast_buffer getName]} {
        $inst swapMaster $fast_buffer
        incr count
      }
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  if {!$count} {
    break
  }
  incr resized $count
  estimate_parasitics -placement
}
utl::info FLW 937 [format "Clock tree: %d buffers on the latest branches took %s, the latest register at %.1f ps." \
  $resized [$fast_buffer getName] $latest]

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
set ::pin_side [expr {[info exists ::env(MACRO_CLOCK_PIN_SIDE)] ? $::env(MACRO_CLOCK_PIN_SIDE) : 40}]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
# The buffer stands just off the pin edge, where the legalizer finds it a site, or beside a far tap.
proc place_sram_buffer {buffer sram distance tap_x tap_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$distance > $::pin_side} {
    $buffer setLocation [expr {$tap_x + round(1.0 * $dbu)}] $tap_y
  } else {
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(1.0 * $dbu)}] [expr {$pin_y - round(0.5 * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
}
set used {}
set buffers {}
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
  set near {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    lappend near [list $net $arrival $distance $x $y]
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $share} {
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
  dict incr used [$tap_net getName]

  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  place_sram_buffer $buffer $inst $distance $tap_x $tap_y
  set clock_net [odb::dbNet_create $block "clknet_sram_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  lappend buffers $buffer $inst $arrival [lsort -real -index 1 $near]
  incr index
  utl::info FLW 932 [format "Clock tree: %s behind %s on %s, tap at %.1f ps, %.1f um away, earliest driving flop at %.1f ps." \
    $name [$buffer getName] [$tap_net getName] $arrival $distance $earliest]
}

# SRAMs against the skew target
# The 80 ps skew target counts the SRAM clock pins with the registers. A level whose SRAM buffers stand
# at their taps may hold every SRAM to at most MACRO_CLOCK_SPAN ps before the latest register: such an
# SRAM moves to the next later free tap within reach until it keeps the span, but never to one that
# would make it later than the latest register.
if {[info exists ::env(MACRO_CLOCK_SPAN)]} {
  estimate_parasitics -placement
  set latest -1e30
  foreach pin $registers {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach {buffer inst tap_arrival near} $buffers {
    set sram_pin [sta::db_to_sta_pin [$inst findITerm clk]]
    set input [$buffer findITerm A]
    foreach tap $near {
      set sram_arrival [get_property $sram_pin arrival_max_rise]
      if {$sram_arrival >= $latest - $::env(MACRO_CLOCK_SPAN)} {
        break
      }
      lassign $tap net arrival distance x y
      if {$arrival <= $tap_arrival || $arrival + $sram_arrival - $tap_arrival > $latest
          || ([dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $share)} {
        continue
      }
      dict incr used [[$input getNet] getName] -1
      $input disconnect
      $input connect $net
      dict incr used [$net getName]
      place_sram_buffer $buffer $inst $distance $x $y
      set tap_arrival $arrival
      estimate_parasitics -placement
      utl::info FLW 938 [format "Clock tree: %s moved to %s, tap at %.1f ps, for the skew target." [$inst getName] \
        [$net getName] $arrival]
    }
  }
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
