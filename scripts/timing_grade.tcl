# Timing of a routed layout in one mode at one corner, from given parasitics, for the grade record:
# failing endpoints by unit, each unit's worst path stage by stage, and both cycles of the hop.
#
#   GRADE_CORNER  SS (setup) or FF (hold)
#   GRADE_SDC     the mode's constraints, read from the current folder as sign-off reads them
#   GRADE_SPEF    parasitics of LAYOUT_DEF
#   GRADE_OUT     folder for the reports
#
# One corner is loaded, with every flavour's Liberty of it (LVT, RVT and SLVT), as sign-off does. The
# clock gates' Liberty gets the copy that sign-off also times with: the 'when' condition on their
# clock arcs is taken off, or the timer passes no edge through a gate whose enable is held.

source [file join [file dirname [info script]] layout_read.tcl]

set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)
file mkdir $out
if {$corner ni {SS FF}} {
  error "GRADE_CORNER must be SS or FF, not '$corner'"
}
set kind [expr {$corner eq "SS" ? "max" : "min"}]

# Liberty of the one corner
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {RVT LVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    # the kit's later SIMPLE RVT FF library is left out, as sign-off leaves it out
    set found [lsort [lsearch -all -inline -not $found *FAKE*]]
    if {[llength $found] == 0} {
      error "no $group $flavour $corner library in $platform/lib/NLDM"
    }
    lappend libs [lindex $found 0]
  }
}
set copy_dir $out/liberty
file mkdir $copy_dir
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set copy $copy_dir/[file rootname [file tail $lib]]
    if {[string match *.gz $lib]} {
      exec gzip -dc $lib > $copy.raw
    } else {
      file copy -force $lib $copy.raw
    }
    set in [open $copy.raw]
    set text [read $in]
    close $in
    set taken [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$taken == 0} {
      error "no clock-gate condition found in $lib"
    }
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    file delete $copy.raw
    read_liberty $copy
  } else {
    read_liberty $lib
  }
}
foreach macro $::env(SRAM_CELLS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# layout, parasitics and constraints
if {![file readable $::env(GRADE_SPEF)]} {
  error "cannot read the parasitics $::env(GRADE_SPEF)"
}
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]

# the unit of an endpoint: the first part of its instance's name, or 'port'
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  set first [lindex [split $name .] 0]
  return $first
}

# worst path to each failing endpoint, or to each endpoint under GRADE_SLACK_MAX (ps, the libraries'
# time unit) with the bins GRADE_BINS (ps, each counting the endpoints below it) for a histogram of a
# layout that passes
set slack_max [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0}]
set bins [expr {[info exists ::env(GRADE_BINS)] ? $::env(GRADE_BINS) : {0 -25 -50 -100}}]
set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
array set count {}
array set worst {}
array set worst_pin {}
set units {}
set table [open $out/endpoints_$corner.tsv w]
puts $table "endpoint\tunit\tslack_ps"
# An endpoint can end paths of two groups (a clock's and a path delay's): each is counted once, at its
# worst slack.
set worst_end [dict create]
foreach path $ends {
  set name [get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e12}]
  if {$slack < $slack_max && (![dict exists $worst_end $name] || $slack < [lindex [dict get $worst_end $name] 1])} {
    dict set worst_end $name [list $path $slack]
  }
}
set ends [lmap {name entry} $worst_end { lindex $entry 0 }]
foreach path $ends {
  set pin [$path pin]
  set slack [expr {[$path slack] * 1e12}]
  set unit [unit_of $pin]
  if {$unit ni $units} {
    lappend units $unit
    foreach bin $bins { set count($unit,$bin) 0 }
    set worst($unit) $slack
    set worst_pin($unit) $pin
  }
  foreach bin $bins {
    if {$slack < $bin} { incr count($unit,$bin) }
  }
  if {$slack < $worst($unit)} {
    set worst($unit) $slack
    set worst_pin($unit) $pin
  }
  puts $table "[get_full_name $pin]\t$unit\t[format %.1f $slack]"
}
close $table

set summary [open $out/histogram_$corner.txt w]
puts $summary [format "%-18s[string repeat { %8s} [llength $bins]] %10s" unit {*}[lmap bin $bins {string cat < $bin}] "worst ps"]
set total [dict create]
foreach bin $bins { dict set total $bin 0 }
foreach unit [lsort $units] {
  set row [format "%-18s" $unit]
  foreach bin $bins {
    append row [format " %8d" $count($unit,$bin)]
    dict incr total $bin $count($unit,$bin)
  }
  append row [format " %10.1f" $worst($unit)]
  puts $summary $row
}
set row [format "%-18s" all]
foreach bin $bins { append row [format " %8d" [dict get $total $bin]] }
puts $summary $row
close $summary

# each unit's worst path, stage by stage
set paths [open $out/worst_paths_$corner.txt w]
close $paths
foreach unit [lsort $units] {
  set paths [open $out/worst_paths_$corner.txt a]
  puts $paths "\n=== $unit: worst endpoint [get_full_name $worst_pin($unit)], [format %.1f $worst($unit)] ps"
  close $paths
  if {[$worst_pin($unit) is_top_level_port]} {
    set to [get_ports [get_full_name $worst_pin($unit)]]
  } else {
    set to [get_pins [get_full_name $worst_pin($unit)]]
  }
  report_checks -to $to -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $out/worst_paths_$corner.txt
}

# the hop: cycle 1 from the accumulator to the field macros' address pins, cycle 2 from their clock
# pins through the read, add, saturation and select into the accumulator
set accumulator_clock [get_pins -quiet {u_chain.accumulator_*/CLK}]
set accumulator_d [get_pins -quiet {u_chain.accumulator_*/D}]
set field_clock [get_pins -quiet {u_chain.u_field*.u_macro/clk}]
set field_address [get_pins -quiet {u_chain.u_field*.u_macro/addr_in*}]
if {[llength $accumulator_d] == 0 || [llength $accumulator_d] != [llength $accumulator_clock]
    || [llength $field_clock] != 2 || [llength $field_address] != 16} {
  error "hop: [llength $accumulator_d] accumulator flops and [llength $field_clock] field macros\
 with [llength $field_address] address pins found"
}
# clock arrival at each SRAM's clock pin, midway between early and late as the registers' mean is, and
# its lead on that mean
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
  error "no mean clock arrival of clk ('$mean'): the clock is not propagated or reaches no register"
}
set leads [open $out/sram_clock_$corner.txt w]
puts $leads [format "registers' mean clock arrival %.1f ps" $mean]
# every macro's clock pin: ten in mvr and mvr_c, eighteen where each bank is two halves
set sram_clocks {}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
    lappend sram_clocks {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  }
}
if {$sram_count < 10 || [llength $sram_clocks] != $sram_count} {
  error "expected a clock pin on each of the $sram_count SRAMs, found [llength $sram_clocks]"
}
foreach pin $sram_clocks {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  set arrival [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
  puts $leads [format "%-40s %7.1f ps, lead %6.1f ps" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
close $leads

# Each cycle is timed as built, and then with the field macros' clock lead at zero: their clock pins
# get the registers' mean clock arrival (midway between early and late, as the port budgets count it)
# in place of their propagated one.
set hop [open $out/hop_$corner.txt w]
puts $hop "registers' mean clock arrival [format %.1f $mean] ps"
close $hop
foreach lead {built zero} {
  if {$lead eq "zero"} {
    set_clock_latency -clock clk $mean $field_clock
  }
  foreach {name from to} [list 1 $accumulator_clock $field_address 2 $field_clock $accumulator_d] {
    set found [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      error "hop cycle $name: no path"
    }
    set slack [expr {[[lindex $found 0] slack] * 1e12}]
    set hop [open $out/hop_$corner.txt a]
    puts $hop "\n=== hop cycle $name, field macros' clock lead $lead: slack [format %.1f $slack] ps"
    close $hop
    report_checks -from $from -to $to -path_delay $kind -format full_clock_expanded -digits 1 \
      -fields {slew cap fanout} >> $out/hop_$corner.txt
  }
}
# Clock gates in the tree: each gate's cell, the arrival at its clock input and output (midway between
# early and late, as the registers' mean is), the registers behind it and the latest of their
# arrivals; then the registers' arrivals behind gates against those on the ungated tree, which is what
# gating costs in insertion.
# whether a net carries clk through buffers alone, with no gate on the way
proc plain_clock_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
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
proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}
set gate_report [open $out/clock_gates_$corner.txt w]
puts $gate_report [format "registers' mean clock arrival %.1f ps" $mean]
puts $gate_report [format "%-52s %-20s %8s %8s %8s %10s %10s" gate cell "in ps" "out ps" "delay" registers "latest ps"]
set gated_arrivals {}
set gate_count 0
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set clock_in [get_pins -of_objects $inst -filter "name == CLK"]
  set clock_out [get_pins -of_objects $inst -filter "name == GCLK"]
  set in [rise_arrival $clock_in]
  if {$in eq "" || [llength $clock_out] != 1} {
    # spare gates and gates of pclk
    continue
  }
  set out_arrival [rise_arrival $clock_out]
  # the clock pins behind the gate, through the tree's buffers
  set registers {}
  set nets [list [$clock_out net]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_property [$load instance] ref_name]
      if {[string match BUF* $load_cell] || [string match INV* $load_cell]} {
        lappend nets [[get_pins -of_objects [$load instance] -filter "direction == output"] net]
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend registers $load
      }
    }
  }
  set latest 0.0
  set behind 0
  foreach pin $registers {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    incr behind
    set latest [expr {max($latest, $arrival)}]
    lappend gated_arrivals $arrival
  }
  incr gate_count
  puts $gate_report [format "%-52s %-20s %8.1f %8.1f %8.1f %10d %10.1f" [get_full_name $inst] \
    [get_property $inst ref_name] $in $out_arrival [expr {$out_arrival - $in}] $behind $latest]
}
set all_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match SDF* $cell]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    lappend all_arrivals $arrival
  }
}
proc stats {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach v $values { set total [expr {$total + $v}] }
  return [format "%6d registers, earliest %6.1f, mean %6.1f, latest %6.1f ps" [llength $values] \
    [lindex $sorted 0] [expr {$total / max(1, [llength $values])}] [lindex $sorted end]]
}
puts $gate_report "\n$gate_count gates of clk"
puts $gate_report "behind gates:  [stats $gated_arrivals]"
puts $gate_report "all registers: [stats $all_arrivals]"

# spare flops on their leaves: each must hang on a plain (ungated) leaf of clk; the distance is from
# the leaf buffer's origin to the flop's clock pin
set spare_count 0
set farthest 0.0
set gated_spares 0
foreach inst [$block getInsts] {
  if {![string match spare_*_sdff* [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "spare flop [$inst getName] hangs on no clock buffer"
  }
  if {![plain_clock_net $net]} {
    incr gated_spares
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getLocation] x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  incr spare_count
}
puts $gate_report [format "spare flops: %d on leaves of clk, %d of them behind a gate, the farthest %.1f um from its leaf buffer" \
  $spare_count $gated_spares $farthest]

# SRAM clock buffers on their taps: each tap must carry clk through buffers alone (cts_finish.tcl
# takes one within 40 um of the SRAM's clock pin, two SRAMs to a tap at most)
set sram_count 0
set gated_taps 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set buffer NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "SRAM [$inst getName] has no clock buffer"
  }
  set tap_net [[$buffer findITerm A] getNet]
  if {![plain_clock_net $tap_net]} {
    incr gated_taps
  }
  set tap NULL
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$tap getLocation] x y
  set farthest [expr {max($farthest, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
  incr sram_count
}
puts $gate_report [format "SRAM clock buffers: %d, %d of them on a gated tap, the farthest tap buffer %.1f um from its SRAM's clock pin" \
  $sram_count $gated_taps $farthest]
close $gate_report

# The pixel intake's hold, bit by bit, at the fast corner: what the data path from each pix_ input
# must take, split into the capture register's clock offset from the registers' mean arrival (which
# the input budget counts from), on-chip variation (the late derate on the capture clock, against the
# midway arrival that the mean is built from), the hold uncertainty and the register's hold time.
if {$corner eq "FF"} {
  set split [open $out/pixel_hold_FF.txt w]
  puts $split "# generated by scripts/timing_grade.tcl (GRADE_CORNER=FF) from [file tail $::env(LAYOUT_DEF)] and [file tail $::env(GRADE_SPEF)]; do not edit"
  puts $split [format "registers' mean clock arrival %.1f ps; ps at the fast corner" $mean]
  puts $split [format "%-16s %-44s %8s %8s %8s %8s %9s %9s %8s" input register offset ocv uncert hold needed data slack]
  set sums [dict create offset {} ocv {} uncert {} hold {} needed {} data {} slack {}]
  foreach port [lsort -dictionary [lmap p [get_ports pix_* -filter "direction == input"] { get_full_name $p }]] {
    set found [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
    if {[llength $found] == 0} {
      error "pixel hold: no hold path from $port"
    }
    set end [lindex $found 0]
    set register [[$end pin] instance]
    set clock_pin [get_pins -of_objects $register -filter "direction == input && is_clock"]
    if {[llength $clock_pin] != 1} {
      error "pixel hold: $port ends at [get_full_name [$end pin]], not at a register's data pin"
    }
    set midway [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $midway clk]} {
      error "pixel hold: no clk arrival at [get_full_name $clock_pin]"
    }
    set midway [expr {[lindex [dict values [dict get $midway clk]] 0] * 1e12}]
    set late [expr {[$end target_clk_delay] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    set hold_time [expr {[$end margin] * 1e12}]
    set uncertainty [expr {$required - $late - $hold_time}]
    set offset [expr {$midway - $mean}]
    set ocv [expr {$late - $midway}]
    set needed [expr {$required - $mean}]
    set data [expr {[$end data_arrival_time] * 1e12 - $mean}]
    set slack [expr {[$end slack] * 1e12}]
    puts $split [format "%-16s %-44s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %8.1f" $port \
      [get_full_name $register] $offset $ocv $uncertainty $hold_time $needed $data $slack]
    foreach key {offset ocv uncertainty hold_time needed data slack} name {offset ocv uncert hold needed data slack} {
      dict lappend sums $name [set $key]
    }
  }
  puts $split "\nover [llength [dict get $sums slack]] inputs: least, mean and most"
  dict for {name values} $sums {
    set sorted [lsort -real $values]
    set total 0.0
    foreach v $values { set total [expr {$total + $v}] }
    puts $split [format "%-8s %8.1f %8.1f %8.1f" $name [lindex $sorted 0] [expr {$total / [llength $values]}] \
      [lindex $sorted end]]
  }
  close $split
}

puts "grade timing at $corner: [llength $ends] failing endpoints"
