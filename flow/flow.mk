# Flow of mvr from RTL through placement, for the top Makefile or `make -f flow/flow.mk TARGET`.
# Each stage runs again only when the content of its inputs changes: its key is a hash of its own
# inputs and the key of the stage before it.

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(project)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
# Flavours loaded for timing everywhere; the first gives the flops, clock buffers, ties, taps, fill and
# hold buffers. SLVT stays on every don't-use list, and only flow/slvt_swap.tcl places it.
CELL_VT ?= LVT SLVT
PYTHON ?= python3

# The level: mvr, release 1.5's layout, mvr_c, the same design in the derivative's smaller outline, or
# mvr_c64, mvr_c with each luma bank in two 256x64 macros. Each has its design description (the RTL files
# and macros), its flow settings (flow/config.mk, with mvr_c.mk and mvr_c64.mk on top of it in turn), its
# pin list, its sign-off configuration and its build folder; the constraints and the scripts are shared.
LEVEL ?= mvr
ifeq ($(LEVEL),mvr)
level_design := design.json
level_settings := $(project)/flow/config.mk
level_pins := flow/pins.csv
work := $(project)/build/flow
else ifeq ($(LEVEL),mvr_c)
level_design := design.json
level_settings := $(project)/flow/config.mk $(project)/flow/mvr_c.mk
level_pins := flow/mvr_c_pins.csv
work := $(project)/build/mvr_c
else ifeq ($(LEVEL),mvr_c64)
level_design := designs/mvr_c64.json
level_settings := $(project)/flow/config.mk $(project)/flow/mvr_c.mk $(project)/flow/mvr_c64.mk
level_pins := flow/mvr_c_pins.csv
work := $(project)/build/mvr_c64
else
$(error LEVEL is mvr, mvr_c or mvr_c64, not $(LEVEL))
endif
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(project)/$(level_design)"))["$(1)"]))' 2>/dev/null)
RTL_FILES ?= $(addprefix $(project)/,$(call design_field,files))
SRAM_CELLS := $(call design_field,macros)
export SRAM_CELLS
level_config := $(lastword $(level_settings))
level_toml := signoff/$(LEVEL).toml
level_suffix := $(if $(filter mvr,$(LEVEL)),,-$(LEVEL))

keys := $(work)/keys
synth_dir := $(work)/synth
orfs_work := $(work)/orfs
results := $(orfs_work)/results/asap7/mvr/base
reports := $(work)/reports
netlist := $(synth_dir)/mvr.v

# cells barred in layout: the small cells crowd the routes, the x4 flops have no scan twin, and no new
# clock gates come in after synthesis
layout_dont_use := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_SL
# Fill and decaps of the first flavour (the platform would add every loaded flavour's decaps too). The
# filler placement gives a gap beside SLVT cells the SLVT implant and stops where it has no filler of
# that flavour, so the two SLVT fillers, without decaps, are there for those gaps alone.
layout_fill := $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(patsubst %VT,%,$(firstword $(CELL_VT)))) \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
layout_sdc := constraints/mvr_layout.sdc constraints/mvr_common.sdc constraints/mvr_period.sdc

# The stock flow's step targets must run in order, also when the top make runs jobs side by side.
orfs_make := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(level_config) \
  WORK_HOME=$(orfs_work) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) PNR_TCL=$(PNR_TCL) \
  MVR_NETLIST=$(netlist) ASAP7_USE_VT="$(CELL_VT)" DONT_USE_CELLS="$(layout_dont_use)" \
  FILL_CELLS="$(layout_fill)" PIN_LIST=$(project)/$(level_pins)
orfs := cd $(project) && $(orfs_make)

settings := $(TOOL_VERSIONS) | $(CELL_VT) $(FLOW_THREADS) $(SYNTH_EFFORT) | $(layout_dont_use)

# $(call key,stage,input files,previous stage)
define key
$(keys)/$(1): $(if $(3),$(keys)/$(3)) FORCE
	@mkdir -p $(keys)
	@{ echo '$(settings)'; cd $(project) && sha256sum $(2) $(if $(3),$(keys)/$(3)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(eval $(call key,synth,$(level_design) $(RTL_FILES) $(SYNTH_SCRIPT) constraints/mvr_func.sdc constraints/mvr_common.sdc constraints/mvr_period.sdc))
$(netlist): $(keys)/synth
	@test -n "$(RTL_FILES)" -a -n "$(SRAM_CELLS)" || { echo "flow: no RTL files or macros ($(level_design))"; exit 1; }
	rm -rf $(synth_dir) && mkdir -p $(synth_dir)
	$(call synthesize,$(RTL_FILES),$(project)/constraints/mvr_func.sdc,$(synth_dir),$(patsubst %VT,%,$(CELL_VT)),$(FLOW_THREADS))

# layout stages, each an OpenROAD-flow-scripts step
# $(call step,stage,steps to run,own inputs,previous stage)
define step
$(eval $(call key,$(1),$(3) $(level_settings),$(4)))
$(results)/$(1).odb: $(keys)/$(1) $(if $(filter synth,$(4)),$(netlist),$(results)/$(4).odb)
	$(orfs) $(2)
endef

$(eval $(call step,1_synth,do-yosys do-1_synth,,synth))
$(eval $(call step,2_1_floorplan,do-2_1_floorplan,flow/floorplan.tcl flow/scan_swap.tcl $(layout_sdc),1_synth))
$(eval $(call step,2_2_floorplan_macro,do-2_2_floorplan_macro,flow/macro_place.tcl,2_1_floorplan))
$(eval $(call step,2_3_floorplan_tapcell,do-2_3_floorplan_tapcell,,2_2_floorplan_macro))
$(eval $(call step,2_4_floorplan_pdn,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,flow/pdn.tcl,2_3_floorplan_tapcell))
$(eval $(call step,3_1_place_gp_skip_io,do-3_1_place_gp_skip_io,flow/scan_stitch.tcl flow/scan_trace.tcl,2_4_floorplan_pdn))
$(eval $(call step,3_2_place_iop,do-3_2_place_iop,flow/pins.tcl $(level_pins),3_1_place_gp_skip_io))
$(eval $(call step,3_3_place_gp,do-3_3_place_gp,,3_2_place_iop))
$(eval $(call step,3_4_place_resized,do-3_4_place_resized,,3_3_place_gp))
$(eval $(call step,3_5_place_dp,do-3_5_place_dp do-3_place do-3_place.sdc,flow/place_release.tcl flow/spares.tcl flow/place_repair.tcl,3_4_place_resized))
$(eval $(call step,4_1_cts,do-4_1_cts do-4_cts,flow/cts_prepare.tcl flow/cts_finish.tcl flow/slvt_swap.tcl flow/scan_reorder.tcl tools/pnr.tcl tools/pnr.mk $(layout_sdc),3_5_place_dp))
$(eval $(call step,5_1_grt,do-5_1_grt,flow/route_layers.tcl,4_1_cts))
$(eval $(call step,5_2_route,do-5_2_route,,5_1_grt))
$(eval $(call step,5_3_fillcell,do-5_3_fillcell do-5_route do-5_route.sdc,,5_2_route))
$(eval $(call step,6_final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,flow/final_layers.tcl,5_3_fillcell))

# ECO round on the routed layout, again after each sign-off timing run. Sign-off's parasitics serve only
# if that run read this very layout, that is when the final DEF it judged equals the one the round
# starts from.
eco_results := $(orfs_work)/results/asap7/mvr/eco
ECO_SIGNOFF ?= $(project)/build/signoff-timing$(level_suffix)
eco_spef_dir = $(shell $(PYTHON) -c 'import json, hashlib, sys; \
  judged = json.load(open(sys.argv[1]))["inputs"].get("$(patsubst $(project)/%,%,$(final))/mvr.def"); \
  print(sys.argv[3] if judged == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else "")' \
  $(ECO_SIGNOFF)/report.json $(results)/6_final.def $(ECO_SIGNOFF)/parasitics 2>/dev/null)
$(eval $(call key,eco,flow/eco_round.tcl,6_final))
$(eco_results)/6_final.odb: $(keys)/eco $(results)/6_final.odb $(wildcard $(ECO_SIGNOFF)/report.json)
	mkdir -p $(eco_results) $(work)/eco $(orfs_work)/logs/asap7/mvr/eco
	cd $(project) && ECO_DIR=$(work)/eco ECO_RESULTS=$(eco_results) ECO_SPEF_DIR=$(eco_spef_dir) \
	  $(orfs_make) run RUN_SCRIPT=$(project)/flow/eco_round.tcl RUN_LOG_NAME_STEM=eco
	$(orfs) FLOW_VARIANT=eco do-gds

# final layout: database, DEF, GDS and netlist where sign-off reads them
final := $(work)/final
$(final)/mvr.gds: $(eco_results)/6_final.odb
	mkdir -p $(final)
	cp $(eco_results)/6_final.odb $(final)/mvr.odb
	cp $(eco_results)/6_final.def $(final)/mvr.def
	cp $(eco_results)/6_final.v $(final)/mvr.v
	cp $(eco_results)/6_final.gds $(final)/mvr.gds

# hand-off views of the final layout, and the equivalence of its netlist with the RTL
include $(project)/flow/handoff.mk
include $(project)/flow/equivalence.mk

# picture of the final layout for the documents, cut to 32 colours (about 100 kB)
$(final)/mvr.png: $(final)/mvr.gds $(project)/flow/picture.tcl
	cd $(project) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(final)/mvr.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=800 PICTURE_ROUTED=1 openroad -no_init -exit flow/picture.tcl > /dev/null
	convert $@ -colors 32 PNG8:$@

# sign-off's timing, electrical and clock checks of the final layout, between full runs
flow-signoff-timing: $(final)/mvr.gds
	cd $(project) && signoff run $(level_toml) --only slack,electrical,clocks --out $(patsubst $(project)/%,%,$(ECO_SIGNOFF))

# DEF, netlist and timing of a stage
# $(call views,stage,constraints)
define views
$(eval $(call key,views_$(1),flow/views.tcl,$(1)))
$(work)/$(1)/mvr.def: $(keys)/views_$(1) $(results)/$(1).odb
	mkdir -p $(work)/$(1)
	cd $(project) && VIEWS_STAGE=$(1) VIEWS_SDC=$(2) VIEWS_DIR=$(work)/$(1) \
	  $(orfs_make) run RUN_SCRIPT=$(project)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1) > /dev/null
endef

$(eval $(call views,3_3_place_gp,2_floorplan.sdc))
$(eval $(call views,3_5_place_dp,3_place.sdc))
$(eval $(call views,4_1_cts,4_cts.sdc))

# CI: the flow through global placement, its checks, and the equivalence of its netlist with the RTL
ci_stage := 3_3_place_gp

# $(call check,stage,constraints,legal placement)
check = cd $(project) && CHECK_DB=$(results)/$(1).odb CHECK_SDC=$(2) CHECK_LEGAL=$(3) \
  CHECK_REPORT=$(reports)/check_$(1)_$(basename $(notdir $(2))).txt \
  $(orfs_make) run RUN_SCRIPT=$(project)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=check_$(1)_$(basename $(notdir $(2))) \
  > /dev/null 2>&1 || { cat $(reports)/check_$(1)_$(basename $(notdir $(2))).txt; exit 1; }

floorplan_check = cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_SETTINGS="$(level_settings)" CHECK_DESIGN=$(level_design) CHECK_DEF=$(work)/$(1)/mvr.def CHECK_NETLIST=$(netlist) \
  CHECK_REPORT=$(reports)/floorplan_$(1).txt openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

.PHONY: ci-flow flow-checks flow-floorplan-check flow-slvt-check flow-equivalence
ci-flow: flow-checks flow-floorplan-check flow-slvt-check flow-equivalence

flow-checks: $(work)/$(ci_stage)/mvr.def
	mkdir -p $(reports)
	$(call check,$(ci_stage),constraints/mvr_func.sdc,0)
	$(call check,$(ci_stage),constraints/mvr_shift.sdc,0)

flow-floorplan-check: $(work)/$(ci_stage)/mvr.def
	mkdir -p $(reports)
	$(call floorplan_check,$(ci_stage))

# the SLVT share of the placed design (the swap comes after the tree; make signoff checks the final layout)
flow-slvt-check: $(work)/$(ci_stage)/mvr.def
	@$(MAKE) --no-print-directory -s -f $(project)/scripts/checks.mk check-slvt CHECKS_DEF=$(work)/$(ci_stage)/mvr.def \
	  CHECKS_DIR=$(work)/checks_placed

flow-equivalence: $(work)/$(ci_stage)/mvr.def
	$(call equivalence,$(RTL_FILES),$(work)/$(ci_stage)/mvr_noscan.v,$(synth_dir),$(work)/equivalence,$(patsubst %VT,%,$(CELL_VT)),$(FLOW_THREADS))

# sign-off's early check of the constraints and taps on the placed DEF
flow-early: $(work)/$(ci_stage)/mvr.def
	cd $(project) && signoff run $(level_toml) --early $(work)/$(ci_stage)/mvr.def --out build/signoff-early$(level_suffix)

# congestion and timing of the placed design over global routes
$(eval $(call key,congestion,flow/congestion.tcl,views_3_5_place_dp))
$(work)/3_5_place_dp/congestion.rpt: $(keys)/congestion $(work)/3_5_place_dp/mvr.def
	cd $(project) && VIEWS_DIR=$(work)/3_5_place_dp $(orfs_make) run RUN_SCRIPT=$(project)/flow/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion > /dev/null

# bumps and a static IR estimate of the placed design
$(eval $(call key,ir,flow/ir_estimate.tcl,views_3_5_place_dp))
$(work)/3_5_place_dp/power_sources.toml: $(keys)/ir $(work)/3_5_place_dp/mvr.def
	cd $(project) && VIEWS_DIR=$(work)/3_5_place_dp $(orfs_make) run RUN_SCRIPT=$(project)/flow/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=ir_estimate > /dev/null

# picture of the placed design
$(work)/3_5_place_dp/placement.png: $(work)/3_5_place_dp/mvr.def
	cd $(project) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/picture.tcl > /dev/null

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-layout flow-views flow-final flow-signoff-timing flow-congestion flow-ir flow-picture flow-early flow-clean
flow-synth: $(netlist)
flow-floorplan: $(results)/2_4_floorplan_pdn.odb
flow-place: $(work)/3_5_place_dp/mvr.def
flow-cts: $(work)/4_1_cts/mvr.def
flow-grt: $(results)/5_1_grt.odb
flow-route: $(results)/5_3_fillcell.odb
flow-eco: $(eco_results)/6_final.odb
flow-layout: $(final)/mvr.gds
flow-views:
flow-final: $(final)/mvr.gds $(handoff_dir)/mvr_ss.lib $(final)/mvr.png
flow-congestion: $(work)/3_5_place_dp/congestion.rpt
flow-picture: $(work)/3_5_place_dp/placement.png
flow-ir: $(work)/3_5_place_dp/power_sources.toml
flow-clean:
	rm -rf $(work)

# what the spare cells cost in the final layout: cells, area and leakage at the slow corner
$(final)/spare_cost.txt: $(final)/mvr.gds $(project)/flow/spare_cost.tcl
	cd $(project) && SPARE_COST_REPORT=$@ $(orfs_make) FLOW_VARIANT=eco run RUN_SCRIPT=$(project)/flow/spare_cost.tcl \
	  RUN_LOG_NAME_STEM=spare_cost > /dev/null
flow-spare-cost: $(final)/spare_cost.txt
