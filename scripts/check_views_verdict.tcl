# Verdict of the views check: check_views_verdict.tcl PORTS_REPORT FIGURES_DIR SETUP_TOLERANCE HOLD_TOLERANCE
# FIGURES_DIR holds flat_SS, model_SS, flat_FF and model_FF from check_views_timing.tcl.

lassign $argv ports_report figures_dir tolerance(SS) tolerance(FF) origin_limit pessimism_limit

proc lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [lsearch -all -inline -not [split $text \n] {}]
}

set faults {}
set summary ""
foreach line [lines $ports_report] {
  if {[regexp {^fault (.*)$} $line -> text]} {
    lappend faults $text
  } elseif {[regexp {^ports (.*)$} $line -> text]} {
    set summary $text
  } else {
    lappend faults "unread line in $ports_report: $line"
  }
}
if {$summary eq ""} {
  lappend faults "the port check wrote no summary"
}

# {interface direction} -> {slack port clock}
proc figures {path} {
  set found {}
  foreach line [lines $path] {
    if {[regexp {^(\w+) (input|output) none$} $line -> interface direction]} {
      dict set found [list $interface $direction] none
    } elseif {[regexp {^(\w+) (input|output) (-?[0-9.]+) (\S+) (\S+)$} $line -> interface direction slack port clock]} {
      dict set found [list $interface $direction] [list $slack $port $clock]
    } else {
      error "unread line in $path: $line"
    }
  }
  return $found
}

# The model and the flat timing may count a clock's budgets from origins a few ps apart, which moves
# every input of that clock one way and every output the other by the same amount. That common offset
# is taken out first, clock by clock (the median over the clock's interfaces), and held to the
# port-skew limit; what remains must lie within the tolerance. Where a clock has only two figures, as
# pclk with the APB inputs and outputs, the offset is their mean, so an error on one side shows at half
# its size on each.
set worst {SS 0 FF 0}
set offsets {}
set compared 0
foreach corner {SS FF} {
  set check [dict get {SS setup FF hold} $corner]
  set flat [figures [file join $figures_dir flat_$corner]]
  set model [figures [file join $figures_dir model_$corner]]
  if {![dict size $flat]} {
    lappend faults "no flat figures at $corner"
  }
  set pairs {}
  dict for {key figure} $flat {
    lassign $key interface direction
    if {![dict exists $model $key]} {
      lappend faults "the $corner model has no $direction paths of $interface"
      continue
    }
    set other [dict get $model $key]
    if {$figure eq "none" || $other eq "none"} {
      if {$figure ne $other} {
        lappend faults "$interface ${direction}s: $check paths in [expr {$figure eq "none" ? "the model only" : "the flat netlist only"}] at $corner"
      }
      continue
    }
    if {[lindex $figure 2] ne [lindex $other 2]} {
      lappend faults "$interface ${direction}s: clock [lindex $figure 2] flat and [lindex $other 2] in the $corner model"
      continue
    }
    incr compared
    set sign [expr {$direction eq "input" ? -1 : 1}]
    lappend pairs [list $interface $direction $figure $other [expr {$sign * ([lindex $other 0] - [lindex $figure 0])}]]
  }
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      lappend faults "the flat netlist has no [lindex $key 1] paths of [lindex $key 0] at $corner"
    }
  }
  if {![llength $pairs]} {
    continue
  }

  set clock_offset {}
  foreach clock [lsort -unique [lmap pair $pairs { lindex $pair 2 2 }]] {
    set shifts [lsort -real [lmap pair $pairs { expr {[lindex $pair 2 2] eq $clock ? [lindex $pair 4] : [continue]} }]]
    set count [llength $shifts]
    set offset [expr {($count % 2) ? [lindex $shifts [expr {$count / 2}]] \
      : ([lindex $shifts [expr {$count / 2 - 1}]] + [lindex $shifts [expr {$count / 2}]]) / 2.0}]
    dict set clock_offset $clock $offset
    dict lappend offsets $corner [format "%.1f (%s)" $offset $clock]
    if {abs($offset) > $origin_limit} {
      lappend faults [format "the %s model's %s budgets count from %.1f ps off the flat origin, over the %s ps port-skew limit" \
        $corner $clock $offset $origin_limit]
    }
  }
  # A model that shows more slack than flat timing could hide a miss at the chip, so that side has the
  # tolerance. One that shows less only costs the chip margin, and may do so up to the pessimism limit.
  foreach pair $pairs {
    lassign $pair interface direction figure other shift
    set offset [dict get $clock_offset [lindex $figure 2]]
    set sign [expr {$direction eq "input" ? -1 : 1}]
    set excess [expr {$sign * ($shift - $offset)}]
    if {abs($excess) > abs([dict get $worst $corner])} {
      dict set worst $corner $excess
    }
    if {$excess > $tolerance($corner) || -$excess > $pessimism_limit} {
      lappend faults [format "%s %ss: %s slack %.1f ps in the %s model against %.1f ps flat (%s), %+.1f ps after the common offset of %.1f ps, over the %s" \
        $interface $direction $check [lindex $other 0] $corner [lindex $figure 0] [lindex $figure 1] $excess $offset \
        [expr {$excess > 0 ? "$tolerance($corner) ps tolerance" : "$pessimism_limit ps pessimism limit"}]]
    }
  }
}

set timing [format "model slack %+.1f ps from flat at worst for setup at SS and %+.1f ps for hold at FF after common offsets of %s ps at SS and %s ps at FF (at most %s and %s ps more, %s ps less, offsets up to %s ps, %d figures)" \
  [dict get $worst SS] [dict get $worst FF] [join [dict get $offsets SS] {, }] [join [dict get $offsets FF] {, }] \
  $tolerance(SS) $tolerance(FF) $pessimism_limit $origin_limit $compared]
if {[llength $faults]} {
  foreach text $faults {
    puts "  $text"
  }
  puts "FAIL views: [lindex $faults 0] ([llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}])"
} else {
  puts "PASS views: $summary; $timing"
}
