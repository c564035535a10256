# OpenROAD-flow-scripts settings for mvr, by stage. The netlist comes from our own synthesis step.

flow_dir := $(abspath $(dir $(DESIGN_CONFIG)))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = mvr
export DESIGN_NICKNAME = mvr
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(MVR_NETLIST)
export SDC_FILE = $(project_dir)/constraints/mvr_layout.sdc
# SDC_FILE is gone by the clock tree stage, which reads the constraints again.
export MVR_SDC = $(project_dir)/constraints/mvr_layout.sdc

# cells and corners
# LVT is the base flavour and gives the flops and clock buffers.
export ASAP7_USE_VT ?= LVT
export CORNER = WC
export CORNERS = slow fast
# the level's macros, from its design description (flow/flow.mk)
sram_views = $(SRAM_CELLS)
export ADDITIONAL_LEFS = $(foreach view,$(sram_views),$(PLATFORM_DIR)/lef/$(view).lef)
export ADDITIONAL_LIBS = $(foreach view,$(sram_views),$(PLATFORM_DIR)/lib/NLDM/$(view).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline was frozen with the RTL, at the figures that FLOORPLAN_UTILIZATION gave the first netlist.
export FLOORPLAN_UTILIZATION = 0.54
export DIE_AREA = 0 0 281.34 140.67
export CORE_AREA = 2.16 1.08 279.18 139.59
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
# Routability aims at 80% of the routing capacity, which leaves room for the tree and the hold buffers
# (about 1,700 and 4,500 cells) that come after placement.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl
export TNS_END_PERCENT = 100

# spare cells
# Groups on a grid of 46 x 35 um put every logic cell within 30 um of each spare kind, and one more
# group sits at the logic of each unit named here. The flow drops the floorplan's halo settings at
# placement, so the spares take their own copy.
export SPARE_PITCH = 46 35
export SPARE_REACH = 30
export SPARE_UNITS = u_sad u_fwd_aligner u_bwd_aligner u_fill u_chain
export SPARE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# clock tree
# The builder takes BUFx12 to BUFx24 with M5 wire values, and the larger buffers let it even out the
# branches behind the clock gates. The slew aim is the sign-off limit at typical, met here at the slow
# corner. The builder may spend 30 ps of skew, which leaves the rest of the 80 ps target to routing and
# the SRAMs' early clock.
# Trunk nets route on M6 and M7 and get a buffer every 65 um at most. Left alone on M5, a 130 um
# branch of the trunk reached 87 ps at the slow corner, over the 70 ps clock-path limit of the
# constraints. Spans of 50 um on M5 met the limit but took the insertion delay to 364 ps. A micron of
# M6 or M7 has about 0.55 times the RC of M5, so a 65 um span there is as fast as 50 um on M5.
export PRE_CTS_TCL = $(flow_dir)/cts_prepare.tcl
export POST_CTS_TCL = $(flow_dir)/cts_finish.tcl
include $(project_dir)/tools/pnr.mk
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_ARGS = -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" -root_buf BUFx24_ASAP7_75t_L \
  -distance_between_buffers 65 $(call pnr_cts_limits,60,30)
# The builder's tree is 9 to 11 cells deep, at about 30 ps a cell at the slow corner, and it puts a
# BUFx24 behind each clock gate and BUFx12 on light nets, both slower than BUFx16f at those loads.
# Round by round, the buffers on the way to the registers within 5 ps of the latest then take BUFx16f
# (cts_finish.tcl), until those paths hold no other. A window of 10 ps changed two to five times as
# many buffers for the same latest register.
export CLOCK_FAST_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRIM_WINDOW = 5
# The builder may leave its root buffer well inside the core, and the port's driver then takes the long
# wire: 31 um up from the pin, the root's output came at 56.6 ps at SS, against 35.1 ps beside the pin.
# The root now stands at the pin (cts_finish.tcl).
export CLOCK_ROOT_AT_PIN = 1
# Each SRAM is clocked through a BUFx12 of its own, 55 ps (slow corner) ahead of the flops that drive
# it, which pays about 30 ps of its hold time at the fast corner (cts_finish.tcl). A BUFx4 left 83 ps
# of slew at the SRAM's 25 fF clock pin.
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_LEAD = 55
# Repair waits for the constraints to be read against the built tree (cts_finish.tcl). The 5 ps hold
# margin covers the gap between estimated and extracted wires.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
# SLVT: after the tree and the first repair, LVT cells on paths short of 30 ps of setup take their SLVT
# twins, worst first, until 30% of the standard cells are SLVT. That leaves 2 points under the
# specification's 32% for anything later, and the margin covers the gap from placement estimates to
# extraction. Repair and the ECO round keep SLVT barred and change no cell's flavour.
export SLVT_BUDGET = 0.30
export SLVT_MARGIN = 30
export SLVT_ROUNDS = 4
# The chain unit's cycle 2, from the field macros' read data through the add, saturation and select
# into the accumulator, is the loop that sets the clock and can't be pipelined: its cells take SLVT
# first, so that it does not lean on the field macros' clock lead alone.
export SLVT_FIRST = u_chain.u_field*.u_macro/rd_out* u_chain.accumulator_*/D
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# global route
# No repair at global route. Setup and hold are repaired after the tree with margin, and the ECO round
# repairs what extraction of the routed layout shows.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route and finishing
# The SRAM abstracts have no layout, so the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_layers.tcl
