# Extracts the parasitics of the routed layout LAYOUT_DEF into SPEF_OUT, with the kit's extraction rules.

source [file join [file dirname [info script]] layout_read.tcl]

# a routed layout
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "none of the $signal_nets signal nets of $layout is routed"
}

# Cut resistances are the platform's (given there in kilohms), as sign-off's extraction takes them.
set cuts 0
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut resistance]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  error "no cut resistances in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extracted $routed of $signal_nets signal nets"
