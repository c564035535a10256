# ECO round on the routed database: timing repair against extracted parasitics, then an incremental
# route of what changed. A layout that already meets timing passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set out $::env(ECO_DIR)
# A level may give the round a hold margin of its own (ECO_HOLD_MARGIN, ps), over the tree stage's
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# parasitics
# Sign-off's own extraction is read where a timing run left it, so that the repair sees its figures.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  set source "sign-off's parasitics in $spef_dir"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  set source "our own extraction"
}

proc summary {label} {
  format "%-6s setup %7.1f ps (TNS %8.1f), hold %7.1f ps (TNS %8.1f)" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]
}
set before [summary before]
utl::info FLW 970 "ECO: $before, from $source."

set changed [expr {[worst_slack -corner slow -max] < 0 || [worst_slack -corner fast -min] < 0}]
if {$changed} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $margin -skip_vt_swap -skip_crit_vt_swap -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
}
set after [summary after]
utl::info FLW 971 "ECO: $after."

set report [open $out/eco.txt w]
puts $report "parasitics: $source"
puts $report $before
puts $report $after
puts $report [expr {$changed ? "repaired and routed again" : "nothing to repair, layout unchanged"}]
close $report

# An unchanged layout is passed on as the same files, so that sign-off's record of the DEF it judged
# still matches the next round's input.
if {$changed} {
  write_db $::env(ECO_RESULTS)/6_final.odb
  write_def $::env(ECO_RESULTS)/6_final.def
} else {
  foreach name {6_final.odb 6_final.def} {
    file copy -force $::env(RESULTS_DIR)/$name $::env(ECO_RESULTS)
    file mtime $::env(ECO_RESULTS)/$name [clock seconds]
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_RESULTS)/6_final.v
write_sdc $::env(ECO_RESULTS)/6_final.sdc
