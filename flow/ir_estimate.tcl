# Bumps and a static IR estimate on the placed design. The bumps sit on the M9 straps in a staggered
# array: each rail gets one every fourth strap of its own (43.2 um) and every 40 um upwards, VDD rows
# at 10, 50, 90 and 130 um and VSS rows between them. A 16 um pad feeds its strap at three points, kept
# half a micron inside the strap's ends, where the grid stops short of the die's top or bottom.
# The estimate takes the cells' power at the slow corner with every input toggling 0.2 times a clock,
# which is no workload, so it ranks grids and does not replace sign-off's drop.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc m9_straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
      }
    }
  }
  lsort -real -unique $found
}

# lowest and highest y of a rail's M9 straps
proc m9_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend low [expr {double([$box yMin]) / $dbu}]
        lappend high [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

set volts {VDD 0.63 VSS 0.0}
set rows [dict create VDD {} VSS {}]
for {set y 10.0} {$y < $die_top - 5} {set y [expr {$y + 40}]} {
  dict lappend rows VDD $y
  if {$y + 20 < $die_top - 5} {
    dict lappend rows VSS [expr {$y + 20}]
  }
}
set sources [open $out/power_sources.toml w]
foreach net {VDD VSS} {
  set straps [m9_straps $net]
  lassign [m9_span $net] strap_low strap_high
  set first [expr {$net eq "VDD" ? 0 : 2}]
  set vsrc [open $out/[string tolower $net].vsrc w]
  set points {}
  for {set index $first} {$index < [llength $straps]} {incr index 4} {
    set x [lindex $straps $index]
    foreach y [dict get $rows $net] {
      foreach offset {-6 0 6} {
        set at [expr {min(max($y + $offset, 9.0, $strap_low + 0.5), $die_top - 2.0, $strap_high - 0.5)}]
        puts $vsrc [format "%.3f, %.3f, 1.6, %s" $x $at [dict get $volts $net]]
        lappend points [format {["M9", %.3f, %.3f]} $x $at]
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# Neither M8 nor M9 has a resistance in the platform; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power -corner slow > $out/power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $out/[string tolower $net].vsrc \
    -voltage_file $out/[string tolower $net]_voltage.csv
}
