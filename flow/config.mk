# OpenROAD-flow-scripts settings for mvr, by stage. The netlist comes from our own synthesis step.

flow_dir := $(abspath $(dir $(DESIGN_CONFIG)))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = mvr
export DESIGN_NICKNAME = mvr
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MVR_NETLIST)
export SDC_FILE = $(project_dir)/constraints/mvr_func.sdc

# cells and corners
# LVT is the base flavour and gives the flops and clock buffers.
export ASAP7_USE_VT ?= LVT
export CORNER = WC
export CORNERS = slow fast
sram_views = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach view,$(sram_views),$(PLATFORM_DIR)/lef/$(view).lef)
export ADDITIONAL_LIBS = $(foreach view,$(sram_views),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 16
export SCAN_APB_CHAIN = 15
export SCAN_APB_CLOCK = pclk

# macros, taps and grid
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(flow_dir)/pdn.tcl

# routing layers, with M8 and M9 left to the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl
export TNS_END_PERCENT = 100
