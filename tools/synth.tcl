# Synthesis of mvr with gatesyn. Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk set.

set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# The first file sets the units (ps, fF); the SRAM views come last.
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# cells kept out
# The x4 flops with a true output have no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *_ASAP7_75t_SL}
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# sources
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

set_reset_inputs $::env(SYNTH_RESETS)

# registers stay as written
# Sign-off compares the netlist with the RTL register by register, so no register is dropped, merged or
# stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A weight on power (1% of power worth 1% of area) has the gates chosen for power: the registers of
# one enable share a gate, with the tree that layout builds behind it, in place of small gates of four
# to seven registers, each a sink of the ungated tree (1,157 gates in release 1.4, 67 with the weight).
# Without an activity dump the inputs are taken to toggle at random.
synthesize -power 1 -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist -flat $out/mvr.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
