# Insertion delay and skew of the clock CLOCK_NAME, and the slew at every clock pin, in the layout
# LAYOUT_DEF at one corner (CLOCK_CORNER, slow, typical or fast) in one mode (CLOCK_MODE, with its constraints
# CLOCK_SDC). CLOCK_PARASITICS names the extracted SPEF, or is "placement" for an estimate before
# routing. Writes CLOCK_REPORT.

source [file join [file dirname [info script]] layout_read.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics $::env(CLOCK_PARASITICS)

# Liberty of every flavour at the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT RVT SLVT} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]
  }
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $::env(SRAM_CELLS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Clock-path slew limits are noted as the constraints set them.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach clock $objects {
      lappend ::clock_path_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The constraints then count port budgets from the built tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# insertion delay and skew over the registers and the SRAM clock pins
# The targets hold with 5% OCV, so the arrivals are the late ones under the constraints' derates.
set clock $::env(CLOCK_NAME)
set sinks [all_registers -rise_clock $clock -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
  error "$clock has falling-edge registers, which this measurement does not cover"
}
if {![llength $sinks]} {
  error "$clock reaches no register"
}
set latest -1e30
set earliest 1e30
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}

# slew at every pin of the clock networks
set worst_slew -1
set over 0
set first_over ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  foreach pin_clock [get_property $pin clocks] {
    set name [get_name $pin_clock]
    foreach {limited limit} $clock_path_limits {
      if {$limited eq $name && $slew > $limit} {
        incr over
        if {$first_over eq ""} {
          set first_over [format "%s %.1f ps over %s ps" [get_full_name $pin] $slew $limit]
        }
      }
    }
  }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [list clock $clock corner $corner mode $mode parasitics [expr {$parasitics eq "placement" ? "placement" : "extracted"}]]
puts $report [list sinks [llength $sinks] latest $latest latest_pin $latest_pin earliest $earliest earliest_pin $earliest_pin]
puts $report [list slew_limits $clock_path_limits worst_slew $worst_slew worst_slew_pin $worst_slew_pin over $over first_over $first_over]
close $report
