# Judges the slew at every clock pin against the constraints' clock-path limits, from the measurement
# reports given as arguments, one for each corner and mode.

set limited 0
set estimated 0
set worst -1
set problems {}
foreach path $argv {
  if {![file readable $path]} {
    error "no clock measurement $path"
  }
  set file [open $path]
  set report [concat {*}[split [string trim [read $file]] \n]]
  close $file
  foreach key {corner mode parasitics slew_limits worst_slew worst_slew_pin over first_over} {
    if {![dict exists $report $key]} {
      error "$path lacks $key"
    }
  }
  dict with report {
    if {[llength $slew_limits]} {
      set limited 1
    }
    if {$worst_slew > $worst} {
      set worst $worst_slew
      set worst_at "$corner, $mode"
    }
    if {$parasitics ne "extracted"} {
      set estimated 1
    }
    if {$over} {
      lappend problems "$over pins at $corner, $mode, first $first_over"
    }
  }
}
if {$worst < 0} {
  error "no clock measurement given"
}

set figure [format "worst clock-pin slew %.1f ps (%s) over %d corners and modes%s" $worst $worst_at [llength $argv] \
  [expr {$estimated ? ", placement estimate without extraction" : ""}]]
if {[llength $problems]} {
  puts "FAIL clock-slew: [join $problems {; }]; $figure"
} elseif {!$limited} {
  puts "FAIL clock-slew: the constraints set no clock-path slew limit; $figure"
} else {
  puts "PASS clock-slew: every clock pin within its limit; $figure"
}
