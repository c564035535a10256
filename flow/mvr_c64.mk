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

# clock tree
# Eighteen SRAM clock buffers find their taps among the same leaves as mvr_c's ten, and the low halves'
# clock pins stand at mid-height in the channels, where the leaves come late. Within 40 um and with two
# buffers a tap, one low half took a tap 38 um away and 67 ps late, and its clock pin became the tree's
# latest sink (401 ps at SS, run H7); three buffers a tap alone left the same choice (run H8). A buffer
# may reach 60 um for its tap, and a tap may serve three. Hung at the SRAM's pin, such a buffer's long
# stub made its tap's flops late, and a spare flop there the tree's latest sink (358 ps, run H9). With
# the far buffers at their taps, the stubs of the near ones still left an aligner flop at 354 ps (run
# H10), so every SRAM buffer stands at its tap and drives the wire to its SRAM.
export MACRO_CLOCK_TAP_SHARE = 3
export MACRO_CLOCK_REACH = 60
export MACRO_CLOCK_PIN_SIDE = 0
# This level meets the insertion target with the builder's buffers, and with faster branches its field
# macros came 78 ps before the latest register, so the latest branches keep them.
export CLOCK_TRIM_WINDOW = 0
unexport MACRO_CLOCK_SPAN

# ECO round
# The round repairs hold to 7 ps over our own extraction, where the tree stage keeps 5 ps. At 5 ps it
# ended at 5.6 ps and sign-off read 4.3 ps on the pixel inputs' registers (run H2); raising the margin
# of the tree stage as well moved the whole layout and cost 14 ps of setup (run H4).
export ECO_HOLD_MARGIN = 7
