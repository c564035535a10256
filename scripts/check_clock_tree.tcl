# Judges the insertion delay and skew of the core clock from the measurement reports given as arguments,
# one for each corner.

set insertion_limit 350.0
set skew_limit 80.0

set figures {}
set problems {}
set estimated 0
foreach path $argv {
  if {![file readable $path]} {
    error "no clock measurement $path"
  }
  set file [open $path]
  set report [concat {*}[split [string trim [read $file]] \n]]
  close $file
  foreach key {clock corner sinks latest earliest latest_pin earliest_pin parasitics} {
    if {![dict exists $report $key]} {
      error "$path lacks $key"
    }
  }
  dict with report {
    set skew [expr {$latest - $earliest}]
    lappend figures [format "%.0f ps insertion and %.0f ps skew at %s" $latest $skew $corner]
    if {$latest > $insertion_limit} {
      lappend problems [format "insertion %.0f ps at %s (%s)" $latest $corner $latest_pin]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "skew %.0f ps at %s (%s to %s)" $skew $corner $earliest_pin $latest_pin]
    }
    if {$parasitics ne "extracted"} {
      set estimated 1
    }
  }
}
if {![llength $figures]} {
  error "no clock measurement given"
}

set line [format "%s over %d sinks, %s (limits %.0f ps, %.0f ps)%s" [dict get $report clock] \
  [dict get $report sinks] [join $figures {, }] $insertion_limit $skew_limit \
  [expr {$estimated ? ", placement estimate without extraction" : ""}]]
if {[llength $problems]} {
  puts "FAIL clock-tree: $line; first over the limit: [lindex $problems 0]"
} else {
  puts "PASS clock-tree: $line"
}
