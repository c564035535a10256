# First timing of the spare-cell patch on placement parasitics, one database and mode a run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set out $::env(ECO_TIMING_OUT)

proc pin_of {name pin} {
  foreach form [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [[ord::get_db_block] findInst $form]
    if {$inst ne "NULL"} {
      return [sta::db_to_sta_pin [$inst findITerm $pin]]
    }
  }
  error "ECO timing: no instance $name"
}

proc slack_to {pin corner kind} {
  set slack ""
  foreach path [find_timing_paths -to $pin -corner $corner -path_delay $kind -group_path_count 1] {
    set slack [format %.1f [expr {[$path slack] * 1e12}]]
  }
  return $slack
}

set file [open $::env(ECO_TIMING_PINS)]
set pins [lmap line [split [string trim [read $file]] \n] { string trim $line }]
close $file

set report [open $out.txt w]
puts $report [format "%-8s %-60s %10s %10s" kind pin setup_ss hold_ff]
set through {}
foreach line $pins {
  lassign $line kind name pin
  set sta_pin [pin_of $name $pin]
  puts $report [format "%-8s %-60s %10s %10s" $kind $name/$pin [slack_to $sta_pin slow max] [slack_to $sta_pin fast min]]
  lappend through $sta_pin
}
puts $report [format "block    worst setup %.1f ps at SS, worst hold %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
close $report

report_checks -to $through -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out.setup_paths.txt
report_checks -to $through -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out.hold_paths.txt
