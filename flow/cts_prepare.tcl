# Clock tree set-up: wire values for the tree and the SRAM clock pins off the clock.

# The platform estimates every wire at 51 ohm/um, and the tree runs mostly on M5 at 19.
set_wire_rc -clock -layer M5

# Trunk nets, which reach no register or macro, go on M6 and M7, where a micron of wire has about half
# the RC of M5. The builder prices them on those layers.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# SRAM clock pins
# The builder would balance the SRAMs as plain sinks, against the flops at their pins' far side. They
# come off the clock here and go back onto the register tree once it stands (cts_finish.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
utl::info FLW 930 "Clock tree: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins held off the tree."
