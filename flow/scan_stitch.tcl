# Scan stitching by location, after the first global placement. Chains never mix clocks: the APB flops
# form chain SCAN_APB_CHAIN and the core flops share the others. Each core chain covers a vertical
# stripe of the die and runs up its west half and down its east half, so it starts and ends at the south
# edge where the scan pins are. The two stages of a synchronizer stay next to each other in their chain,
# so that the first stage feeds only the second and no chain ends on a first stage.

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# scan flops by clock
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 940 "Scan stitching: no clock port found for [$inst getName]."
  }
  dict set domain $inst $root
  lappend flops $inst
}

# synchronizer pairs
set follower {}
set leader {}
foreach inst $flops {
  set next [second_stage $inst]
  if {$next ne "" && [dict exists $domain $next] && ![dict exists $leader $next]} {
    dict set follower $inst $next
    dict set leader $next $inst
  }
}

# units of one flop or one synchronizer pair, placed at their last flop
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set units {}
foreach inst $flops {
  if {[dict exists $leader $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set key [expr {[dict get $domain $inst] eq $::env(SCAN_APB_CLOCK) ? "apb" : "core"}]
  dict lappend units $key [list {*}[centre [lindex $members end]] $members]
}

# Runs up the west half of a group of units and down its east half.
proc snake {group} {
  set group [lsort -integer -index 0 $group]
  set half [expr {[llength $group] / 2}]
  set up [lsort -integer -index 1 [lrange $group 0 $half-1]]
  set down [lsort -integer -decreasing -index 1 [lrange $group $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain != $::env(SCAN_APB_CHAIN)} {
    lappend core_chains $chain
  }
}
foreach key {core apb} {
  if {![dict exists $units $key]} {
    dict set units $key {}
  }
}

set chains {}
set core_units [lsort -integer -index 0 [dict get $units core]]
set total [llength $core_units]
set start 0
foreach chain $core_chains {
  set stop [expr {$start + ($total - $start) / ([llength $core_chains] - [lsearch $core_chains $chain])}]
  dict set chains $chain [snake [lrange $core_units $start $stop-1]]
  set start $stop
}
dict set chains $::env(SCAN_APB_CHAIN) [snake [dict get $units apb]]

# Falling-edge flops go first in their chain, where they shift like the rest.
dict for {chain order} $chains {
  set falling [lmap inst $order { expr {[string match SDFL* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set rising [lmap inst $order { expr {[string match SDFL* [[$inst getMaster] getName]] ? [continue] : $inst} }]
  dict set chains $chain [concat $falling $rising]
}

proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "Scan stitching: no port $name."
  }
  return $bterm
}

# stitch
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set in [find_port $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out [find_port $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {![llength $order]} {
    utl::error FLW 942 "Scan stitching: chain $chain has no flops."
  }
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in getName]]
    $in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__scan"]
      $output connect $net
    }
  }

  # The scan output took a tie cell until now.
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set sinks [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $sinks]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $net

  puts $listing "chain $chain [dict get $domain [lindex $order 0]] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  utl::info FLW 943 "Scan chain $chain: [llength $order] flops on [dict get $domain [lindex $order 0]]."
}
close $listing
utl::info FLW 944 "Scan stitching: [dict size $follower] synchronizers, each kept together in its chain."
