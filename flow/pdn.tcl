# Supply grid. Rails on M1 and M2 under the rows, straps on M5 to M7, and a mesh on M8 and M9 that the
# bumps feed. Over each SRAM, M5 straps at a fine pitch pick up the macro's M4 supply stripes and join
# the M6 straps of the core grid. The M5 pitch keeps every rail within 2.7 um of a strap, also in the
# macro channels, where the thin rails would otherwise drop most.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
# Every rail climbs to each M5 strap, so the stacks' M3 and M4 metal is kept to minimum width and on
# the routing tracks. Wider or off-track pads cost a track of M4 at every row along each strap, and
# global routing overflowed on those columns in the crowded strip under the macro row.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4} -min_width_layers {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and M8 and M9, at the default pitch break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAM grid stops 0.1 um above and below its macro, so that the core straps still reach the rail of
# the row next to the macro.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo {0.5 0.1 0.5 0.1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
