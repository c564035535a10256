# Global route of the placed design for its congestion, as a report only; the database is not saved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]
set out $::env(VIEWS_DIR)

global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $out/setup_ends_routed.txt
set summary [open $out/timing_routed.txt w]
puts $summary [format "slow  setup worst slack %8.1f ps, total negative slack %10.1f ps (global routes)" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
close $summary
