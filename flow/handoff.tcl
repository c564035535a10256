# Hand-off views of the final layout. HANDOFF_VIEW is slow or fast for the Liberty model of that
# corner, each in a session with that corner alone, or abstract for the LEF, netlist, constraints and
# parasitics.

set platform $::env(PLATFORM_DIR)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

# Liberty of one corner
set tag [dict get {slow SS fast FF abstract SS} $view]
foreach vt $::env(HANDOFF_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_DB)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/mvr.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mvr.v
  set ::clock_tree_built 1
  read_sdc constraints/mvr_func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $out/mvr.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/mvr.spef
  exit
}

# The model's arcs begin at the ports, so the constraints' driving cells stay out of it. The
# integrator's own drivers then count once, at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/mvr_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name mvr_[string tolower $tag] -cell_name mvr $out/mvr_[string tolower $tag].lib
