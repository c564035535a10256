# Verdict of the views check: check_views_verdict.tcl PORTS_REPORT FIGURES_DIR SETUP_TOLERANCE HOLD_TOLERANCE
# FIGURES_DIR holds flat_SS, model_SS, flat_FF and model_FF from check_views_timing.tcl.

lassign $argv ports_report figures_dir tolerance(SS) tolerance(FF)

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

# {interface direction} -> {slack port}
proc figures {path} {
  set found {}
  foreach line [lines $path] {
    if {[regexp {^(\w+) (input|output) none$} $line -> interface direction]} {
      dict set found [list $interface $direction] none
    } elseif {[regexp {^(\w+) (input|output) (-?[0-9.]+) (\S+)$} $line -> interface direction slack port]} {
      dict set found [list $interface $direction] [list $slack $port]
    } else {
      error "unread line in $path: $line"
    }
  }
  return $found
}

set worst {SS 0 FF 0}
set compared 0
foreach corner {SS FF} {
  set check [dict get {SS setup FF hold} $corner]
  set flat [figures [file join $figures_dir flat_$corner]]
  set model [figures [file join $figures_dir model_$corner]]
  if {![dict size $flat]} {
    lappend faults "no flat figures at $corner"
  }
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
    incr compared
    set difference [expr {[lindex $other 0] - [lindex $figure 0]}]
    if {abs($difference) > abs([dict get $worst $corner])} {
      dict set worst $corner $difference
    }
    if {abs($difference) > $tolerance($corner)} {
      lappend faults [format "%s %ss: %s slack %.1f ps in the %s model against %.1f ps flat (%s), over the %s ps tolerance" \
        $interface $direction $check [lindex $other 0] $corner [lindex $figure 0] [lindex $figure 1] $tolerance($corner)]
    }
  }
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      lappend faults "the flat netlist has no [lindex $key 1] paths of [lindex $key 0] at $corner"
    }
  }
}

set timing [format "model slack within %.1f ps of flat for setup at SS and %.1f ps for hold at FF (tolerances %s and %s ps, %d figures)" \
  [expr {abs([dict get $worst SS])}] [expr {abs([dict get $worst FF])}] $tolerance(SS) $tolerance(FF) $compared]
if {[llength $faults]} {
  foreach text $faults {
    puts "  $text"
  }
  puts "FAIL views: [lindex $faults 0] ([llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}])"
} else {
  puts "PASS views: $summary; $timing"
}
