# OpenROAD-flow-scripts settings for mvr_c64: mvr_c 1.0's settings (flow/mvr_c.mk on top of flow/config.mk),
# with each luma bank in two 256x64 macros. The outline, pins, netlist settings, constraints, tree and
# repair settings are mvr_c's; the memories and their arrangement are the derivative's own.

include $(dir $(DESIGN_CONFIG))mvr_c.mk

# macros: the luma row of mvr_c, each bank's 84 um slot holding its two 42 um halves stacked, the low half
# (bits 63 to 0) under the high half, both facing the bank's channel
export MACRO_LUMA_ARRANGEMENT = stacked
