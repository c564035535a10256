# The one step that chooses SLVT cells. Synthesis and every repair keep SLVT on their don't-use lists;
# here, after the clock tree, LVT logic cells on paths short of a setup margin take their SLVT twins
# (same footprint and pins, so nothing moves), worst slack first, within a budget that is a share of the
# standard cells (taps and fill left out, spares counted). Clock-network cells, hold buffers, ties,
# clock gates and the spares stay LVT. Timing is re-read after each round, and a round takes only the
# cells still short, so the budget goes where the slack is least.
#
#   SLVT_BUDGET   share of standard cells that may be SLVT, such as 0.30
#   SLVT_MARGIN   setup slack in ps below which a cell's path counts as short
#   SLVT_ROUNDS   rounds at most
#   SLVT_REPORT   file for the cells taken, round by round
#   SLVT_FIRST    optional: pairs of pin patterns, from and to; every candidate on a path between them
#                 takes its twin first, whatever its slack (round 0)

proc slvt_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set budget $::env(SLVT_BUDGET)
  set margin $::env(SLVT_MARGIN)
  set rounds $::env(SLVT_ROUNDS)
  foreach value [list $budget $margin $rounds] {
    if {![string is double -strict $value]} {
      utl::error FLW 980 "SLVT swap: budget '$budget', margin '$margin' and rounds '$rounds' must be numbers."
    }
  }
  set report [open $::env(SLVT_REPORT) w]

  # standard cells, and the LVT ones that may take a twin
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
      continue
    }
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(TIE|ICG|DLL|DHL)} $name]
        || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [string match hold* [$inst getName]]} {
      continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} {
      continue
    }
    # outputs that carry data; a cell that drives a clock stays as the tree has it
    set outputs {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[sta::is_clock $pin] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      lappend outputs $pin
    }
    if {$clocked || ![llength $outputs]} {
      continue
    }
    lappend candidates [list $inst $twin $outputs]
  }
  set allowed [expr {int(floor($budget * $cells)) - $slvt}]
  puts $report "standard cells $cells, SLVT before the swap $slvt, budget [expr {int(floor($budget * $cells))}]\
 ([format %.1f [expr {100.0 * $budget}]]%), margin $margin ps, [llength $candidates] LVT cells with a twin"

  # round 0: the cells named first
  set taken 0
  set first {}
  if {[info exists ::env(SLVT_FIRST)] && [llength $::env(SLVT_FIRST)]} {
    if {[llength $::env(SLVT_FIRST)] % 2} {
      utl::error FLW 983 "SLVT swap: SLVT_FIRST must give pin patterns in pairs, from and to."
    }
    foreach {from to} $::env(SLVT_FIRST) {
      set from_pins [get_pins -quiet $from]
      set to_pins [get_pins -quiet $to]
      if {![llength $from_pins] || ![llength $to_pins]} {
        utl::error FLW 984 "SLVT swap: no pins match '$from' or '$to'."
      }
      # The timer escapes brackets and dollars in its names, and the database does not: cells are
      # compared by their database names.
      foreach cell [all_fanout -flat -only_cells -from $from_pins] {
        set on_path([[sta::sta_to_db_inst $cell] getName]) 1
      }
      foreach cell [all_fanin -flat -only_cells -to $to_pins] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[info exists on_path($name)]} {
          dict set first $name 1
        }
      }
    }
    if {![dict size $first]} {
      utl::error FLW 986 "SLVT swap: no cell lies on a path from '$from' to '$to'."
    }
    set left {}
    set named 0
    set registers {}
    foreach candidate $candidates {
      lassign $candidate inst twin outputs
      if {[dict exists $first [$inst getName]]} {
        incr named
        if {$taken >= $allowed} {
          utl::error FLW 987 "SLVT swap: the cells named first exceed the budget of $allowed cells."
        }
        $inst swapMaster $twin
        puts $report "0\t[$inst getName]\t[$twin getName]\tfirst"
        incr taken
        if {[string match SDF* [$twin getName]]} {
          lappend registers [$inst getName]
        }
      } else {
        lappend left $candidate
      }
    }
    set candidates $left
    estimate_parasitics -placement
    # The rest of the cells on the paths are SLVT already or have no twin (macros, clock gates).
    utl::info FLW 985 [format "SLVT swap round 0: %d cells on the paths named first, %d of them LVT with a twin,\
 %d swapped, %d of these registers." [dict size $first] $named $taken [llength $registers]]
    foreach name [lsort -dictionary $registers] {
      utl::info FLW 988 "SLVT swap round 0: register $name taken."
    }
  }

  for {set round 1} {$round <= $rounds && $taken < $allowed} {incr round} {
    # each candidate's worst setup slack over its outputs, in ps
    set short {}
    set left {}
    foreach candidate $candidates {
      lassign $candidate inst twin outputs
      set worst 1e9
      foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      if {$worst < $margin} {
        lappend short [list $worst $inst $twin]
      } else {
        lappend left $candidate
      }
    }
    if {![llength $short]} {
      break
    }
    set short [lsort -real -index 0 $short]
    set room [expr {$allowed - $taken}]
    set now [lrange $short 0 [expr {$room - 1}]]
    foreach entry $now {
      lassign $entry worst inst twin
      $inst swapMaster $twin
      puts $report "$round\t[$inst getName]\t[$twin getName]\t[format %.1f $worst]"
    }
    incr taken [llength $now]
    # the cells that did not fit stay candidates
    foreach entry [lrange $short [llength $now] end] {
      lassign $entry worst inst twin
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [sta::db_to_sta_pin $iterm]
        }
      }
      lappend left [list $inst $twin $outputs]
    }
    set candidates $left
    estimate_parasitics -placement
    set worst_now [expr {[sta::worst_slack_cmd max] * 1e12}]
    utl::info FLW 981 [format "SLVT swap round %d: %d cells short of %s ps, %d swapped, %d of %d taken, worst setup %.1f ps." \
      $round [llength $short] $margin [llength $now] $taken $allowed $worst_now]
  }
  set share [expr {100.0 * ($slvt + $taken) / $cells}]
  puts $report "swapped $taken; SLVT now [expr {$slvt + $taken}] of $cells standard cells, [format %.1f $share]%"
  close $report
  utl::info FLW 982 [format "SLVT swap: %d cells swapped, %.1f%% of %d standard cells SLVT." $taken $share $cells]
}

slvt_swap
