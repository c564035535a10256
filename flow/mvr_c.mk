# OpenROAD-flow-scripts settings for mvr_c: release 1.5's settings (flow/config.mk), with the derivative's
# outline and floorplan on top. The netlist, constraints, cells, tree and repair settings are mvr's.

include $(dir $(DESIGN_CONFIG))config.mk

# floorplan
# The largest die twice as wide as tall within 31,660 um2, on whole rows and sites: 465 rows of 0.27 um
# by 4,650 sites of 0.054 um, with mvr's margins of 2.16 um at the sides and 1.08 um at top and bottom.
# Release 1.5's synthesized netlist (8,503.2 um2 of cells) and the macros (11,938.1 um2) fill 67.1% of
# that core at the start (runs/mvr_c_area_budget.rst), and that is the target the outline checks hold.
export DIE_AREA = 0 0 251.10 125.55
export CORE_AREA = 2.16 1.08 248.94 124.47
export FLOORPLAN_UTILIZATION = 0.671

# macros: release 1.5's arrangement, with the row raised to leave three fifths of the free height below it
export MACRO_WEST_STRIP = 10.0
export MACRO_ROW_SOUTH_SHARE = 0.6

# placement
export PLACE_DENSITY = 0.68

# clock tree
# With a tap serving two SRAM buffers, the two first banks found only a tap 46 ps after their aim, and
# their buffers stood at the pins 35 and 23 um away, so the stubs made that tap's flops late as well:
# both SRAMs came at 360 ps at SS, and the flops on the tap at 355 ps. As in mvr_c64, a tap may serve
# three SRAM buffers within 60 um, and every SRAM buffer stands at its tap and drives the wire itself.
# The SRAMs then came up to 64 ps before the latest register, for 82 ps of skew, so none may come more
# than 55 ps before it.
export MACRO_CLOCK_TAP_SHARE = 3
export MACRO_CLOCK_REACH = 60
export MACRO_CLOCK_PIN_SIDE = 0
export MACRO_CLOCK_SPAN = 55
