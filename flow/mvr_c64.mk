# OpenROAD-flow-scripts settings for mvr_c64: mvr_c 1.0's settings (flow/mvr_c.mk on top of flow/config.mk),
# with each luma bank in two 256x64 macros. The outline, pins, netlist settings, constraints, tree and
# repair settings are mvr_c's; the memories and their arrangement are the derivative's own.

include $(dir $(DESIGN_CONFIG))mvr_c.mk

# macros
# mvr_c's row, each bank's 84 um slot holding its two 42 um halves stacked, the low half (bits 63 to 0)
# under the high half, both facing the bank's channel, which then faces four halves (556 signal pins,
# 12.31 um). The high halves' read data leave the row at mid-height rather than at its foot, so the row
# sits in the middle of the free height (19.4 um below it, 20.0 um above) where mvr_c keeps three fifths
# of that height below its row (runs/mvr_c64_floorplan.rst, arrangement C).
export MACRO_LUMA_ARRANGEMENT = stacked
export MACRO_ROW_SOUTH_SHARE = 0.5
# The halves stand 1.08 um apart, a gap that their two 0.54 um halos close to rows. Abutting, the
# router left 8 M4 spacing faults between each low half and the wires to its high half's first pin.
export MACRO_STACK_GAP = 1.08

# ECO round
# The round repairs hold to 7 ps over our own extraction, where the tree stage keeps 5 ps. At 5 ps it
# ended at 5.6 ps and sign-off read 4.3 ps on the pixel inputs' registers (run H2); raising the margin
# of the tree stage as well moved the whole layout and cost 14 ps of setup (run H4).
export ECO_HOLD_MARGIN = 7
