# Scan order by clock leaf, once the tree stands. The flops of one leaf follow each other in their
# chain, so that most shift paths launch and capture on the same clock net. The timer then credits
# the whole common clock path, and those paths meet hold without buffers. Falling-edge flops stay at
# the head of their chain, and a synchronizer pair stays together, first stage ahead.

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_trace.tcl]

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getId
}

# The load on the last flop's output that leads, through repeaters, to the scan output port.
# The walk stops below a repeater that also drives other loads, because repair can share one
# buffer between the scan output and functional logic, and moving that buffer's input would
# take its functional loads along to the new last flop.
proc port_load {out_net} {
  set load [lindex [$out_net getBTerms] 0]
  set net $out_net
  while {1} {
    lassign [driver_of $net] kind what
    if {$kind ne "pin" || ![is_repeater [$what getInst]]} {
      return $load
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} {
      return $load
    }
    set load [[$what getInst] findITerm A]
    set net [$load getNet]
  }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set before 0
set after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set flops [lrange [chain_flops [$in getNet] [$out getNet]] 0 end-1]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [port_load [$out getNet]]

  # Units of one flop or one synchronizer pair are grouped by leaf within each pass of the chain,
  # up its west half and down its east half, so that no group pulls flops across the stripe. Groups
  # then follow in the order of their mean place in the chain.
  set groups {}
  set places {}
  set count [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $flops $index]
    set unit [list $inst]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne "" && [second_stage $inst] eq $next} {
      lappend unit $next
      incr index
    }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      set key falling
    } else {
      set key [list [leaf [lindex $unit end]] [expr {2 * $index >= $count}]]
    }
    dict lappend groups $key $unit
    dict lappend places $key $index
  }
  set ranked {}
  dict for {key units} $groups {
    set mean [expr {$key eq "falling" ? -1 : [tcl::mathop::+ {*}[dict get $places $key]] / double([llength [dict get $places $key]])}]
    lappend ranked [list $mean $key]
  }
  # Within a group each unit takes the nearest one left, starting from where the chain stands.
  set order {}
  lassign [[[lindex $flops 0] findITerm SI] getAvgXY] found x y
  foreach entry [lsort -real -index 0 $ranked] {
    set left [dict get $groups [lindex $entry 1]]
    while {[llength $left]} {
      set nearest 0
      set shortest inf
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index 0] getLocation] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$distance < $shortest} {
          set shortest $distance
          set nearest $index
        }
      }
      set unit [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order {*}$unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }

  # stitch again
  set net $head
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }

  foreach {list counter} [list $flops before $order after] {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[leaf [lindex $list $index]] == [leaf [lindex $list $index-1]]} {
        incr $counter
      }
    }
  }
  puts $listing "chain $chain [clock_root [[lindex $order 0] findITerm CLK]] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $listing
utl::info FLW 945 "Scan order: $before shift paths within one clock leaf before, $after after."
