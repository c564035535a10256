# DEF, netlist and timing of one stage of the flow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEWS_STAGE).odb $::env(VIEWS_SDC)
set out $::env(VIEWS_DIR)

write_def $out/mvr.def
write_verilog -remove_cells {TAPCELL*} $out/mvr.v

estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $out/hold_paths.txt
set summary [open $out/timing.txt w]
foreach {corner side} {slow max fast min} {
  puts $summary [format "%-5s %s worst slack %8.1f ps, total negative slack %10.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold "}] [worst_slack -corner $corner -$side] \
    [total_negative_slack -corner $corner -$side]]
}
close $summary

# The RTL ties the scan outputs off, so the netlist for the equivalence check goes without them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $out/mvr_noscan.v
