# Timing of the metal-only ECO in one mode, on sign-off's extraction of this very layout.

set out $::env(ECO_DIR)
set mode $::env(ECO_MODE)
set margin $::env(HOLD_SLACK_MARGIN)
if {![string is double -strict $margin]} {
  error "no hold margin given (HOLD_SLACK_MARGIN '$margin')"
}

define_corners slow fast
foreach corner {slow fast} files [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_ROUTED)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set block [ord::get_db_block]

# The ports keep the budgets that sign-off times from the clock tree's reference pins, not this
# SDC's external delays, so they are left out here.
proc worst {corner kind args} {
  set slack 1e9
  set count 0
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [expr {min($slack, [$path slack] * 1e12)}]
    incr count
  }
  list $slack $count
}

# worst paths
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -corner slow -path_delay max \
  -group_path_count 3 -format full_clock_expanded > $out/setup_$mode.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -corner fast -path_delay min \
  -group_path_count 3 -format full_clock_expanded > $out/hold_$mode.txt

# paths through the taken spares
set file [open $::env(ECO_SPARES)]
set spares [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} {
    error "taken spare $name is not in the layout"
  }
}
set through [get_cells $spares]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -through $through -corner slow \
  -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_spares_$mode.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -through $through -corner fast \
  -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_spares_$mode.txt

# Setup at the slow corner must not be negative, and hold at the fast corner must keep the flow's
# margin. Nothing is repaired, since a metal-only change can add no cell.
lassign [worst slow max] setup
lassign [worst fast min] hold
lassign [worst slow max -through $through] spare_setup setup_paths
lassign [worst fast min -through $through] spare_hold hold_paths
set report [open $out/timing_$mode.txt w]
puts $report "mode $mode, parasitics $::env(ECO_SPEF)"
puts $report [format "register to register: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
if {$setup_paths > 0 && $hold_paths > 0} {
  puts $report [format "through the %d taken spares: setup %.1f ps, hold %.1f ps" [llength $spares] $spare_setup $spare_hold]
} else {
  puts $report "through the [llength $spares] taken spares: no register to register path timed"
}
close $report

if {$setup < 0 || $hold < $margin} {
  error [format "ECO timing, %s: setup %.1f ps, hold %.1f ps against a hold margin of %s ps" $mode $setup $hold $margin]
}
if {$mode eq "func" && ($setup_paths == 0 || $hold_paths == 0)} {
  error "ECO timing, func: no timed path runs through the taken spares"
}
