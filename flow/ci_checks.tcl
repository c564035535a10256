# Checks that end the CI part of the flow, on one stage's database and one mode's constraints: every
# name in the constraints matches something, every endpoint is constrained, every macro is legal and
# every supply pin is connected. Any failure stops the run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Queries that find nothing are counted while the constraints are read.
namespace eval check_query {
  variable empty {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::check_query::$query
  proc ::$query {args} [format {
    set found [uplevel 1 [list ::check_query::%1$s {*}$args]]
    if {![llength $found]} {
      lappend ::check_query::empty "%1$s $args"
    }
    return $found
  } $query]
}
read_sdc $::env(CHECK_SDC)
foreach query $::check_query::empty {
  lappend failures "constraints: nothing matches $query"
}

# endpoints
with_output_to_variable gaps {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
}
if {[string trim $gaps] ne ""} {
  lappend failures "timing: [string trim $gaps]"
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: placement [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: orientation [$inst getOrient] turns the gates"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins are not connected"
}
# Before legalization the cells stand off the rails, so only the grid itself is traced.
set stage_args [expr {$::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals {*}$stage_args} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

set report [open $::env(CHECK_REPORT) w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures in [file rootname [file tail $::env(CHECK_DB)]] with $::env(CHECK_SDC)"
close $report
if {[llength $failures]} {
  utl::error FLW 960 "CI checks: [llength $failures] failures, listed in $::env(CHECK_REPORT)."
}
utl::info FLW 961 "CI checks: [file rootname [file tail $::env(CHECK_DB)]] with $::env(CHECK_SDC) passed."
