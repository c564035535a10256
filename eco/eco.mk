# Metal-only ECO of release 1.3 on the routed and filled layout of release 1.2, included by the top
# Makefile. The 1.2 sources and scripts stay as they are; the patches in this folder are applied to a
# copy under build/, and the ECO's stages work on a copy of 1.2's final database.

# A step that fails leaves no output behind, so that the next make runs it again.
.DELETE_ON_ERROR:

eco_work := $(work)/eco_1_3
eco_src := $(eco_work)/src
eco_synth := $(eco_work)/synth
eco_rtl = $(addprefix $(eco_src)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(project)/design.json"))["files"]))'))
eco_patches := $(project)/eco/rtl.patch $(wildcard $(project)/eco/bench.patch)

# Each step runs again when the content of its inputs changes (the keys of flow/flow.mk).
eco_tb := $(wildcard $(project)/tb/*)
$(eval $(call key,eco_patched,$(eco_patches) $(RTL_FILES) $(eco_tb) $(wildcard $(project)/constraints/*.sdc)))
$(eval $(call key,eco_synth,$(SYNTH_SCRIPT) eco/rtl.patch $(RTL_FILES) $(wildcard $(project)/constraints/*.sdc)))

# patched copy of the sources
$(eco_work)/patched.stamp: $(keys)/eco_patched
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cd $(project) && cp -r rtl constraints tb $(eco_src)/
	cd $(eco_src) && for patch in $(eco_patches); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the settings of 1.2, run in the copy so that its constraints read
# the copy's common file. It shows the cones that the change touches; the layout takes them on spares.
# A change of the bench alone leaves it as it is.
$(eco_synth)/mvr.v: $(keys)/eco_synth | $(eco_work)/patched.stamp
	rm -rf $(eco_synth) && mkdir -p $(eco_synth)
	cd $(eco_src) && $(call synthesize,$(eco_rtl),$(eco_src)/constraints/mvr_func.sdc,$(eco_synth),$(patsubst %VT,%,$(CELL_VT)),$(FLOW_THREADS))

.PHONY: eco-patched eco-synth
eco-patched: $(eco_work)/patched.stamp
eco-synth: $(eco_synth)/mvr.v

# The ECO starts from the routed layout of release 1.2, whose DEF must come out as released. Its
# folders are named here, since the views of the ECO layout are made with final set to the ECO's.
eco_start := $(work)/final
eco_start_views := $(work)/views
eco_start_sha256 := 80d5e775f740c8329a8ae53d3440b2b6b7eb1737ee5d3487810ba9f9574104b9
.PHONY: eco-start-check
eco-start-check: $(eco_start)/mvr.gds
	@echo "$(eco_start_sha256)  $(eco_start)/mvr.def" | sha256sum --check --quiet \
	  || { echo "eco-start-check: FAIL, $(eco_start)/mvr.def is not the routed layout of release 1.2"; exit 1; }
	@echo "eco-start-check: the start is the routed layout of release 1.2"

# The functional patch on spare cells. It is planned from the layout netlist and DEF of release 1.2
# and the synthesis of the patched RTL, applied by the router to a copy of 1.2's database (connections
# only), and the patched netlist is simulated again against the synthesis.
eco_lef := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef $(PLATFORM_DIR)/lef/fakeram*.lef
eco_liberty := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*
eco_patch_args = --new $(eco_synth)/mvr.v --lef $(eco_lef) --liberty '$(eco_liberty)'

$(eval $(call key,eco_plan,eco/spare_patch.py build/flow/final/mvr.v build/flow/final/mvr.def \
  build/flow/views/mvr_spares.csv,eco_synth))
$(eval $(call key,eco_functional,eco/functional.tcl flow/scan_trace.tcl flow/config.mk,eco_plan))
$(eval $(call key,eco_functional_check,eco/spare_patch.py,eco_functional))
$(eval $(call key,eco_functional_timing,eco/functional_timing.tcl constraints/mvr_common.sdc,eco_functional))

# changed registers, their logic on spare gates, spares chosen by place and output access, scan links
$(eco_work)/edits.tcl $(eco_work)/patch.json $(eco_work)/patch.txt $(eco_work)/timing_pins.txt &: \
    $(keys)/eco_plan $(eco_synth)/mvr.v $(eco_start)/mvr.gds $(eco_start_views)/mvr_spares.csv
	cd $(project) && $(PYTHON) eco/spare_patch.py plan $(eco_patch_args) --layout $(eco_start)/mvr.v \
	  --start-def $(eco_start)/mvr.def --spares $(eco_start_views)/mvr_spares.csv --out $(eco_work) \
	  > $(eco_work)/plan.log 2>&1 || { tail -5 $(eco_work)/plan.log; exit 1; }
	cat $(eco_work)/plan.log

# the edits on a copy of the database, the nets that they change, the spares taken and the chains
$(eco_work)/functional.odb $(eco_work)/functional.def $(eco_work)/functional.v $(eco_work)/changed_nets.txt \
    $(eco_work)/taken_spares.txt $(eco_work)/scan_chains.txt &: $(keys)/eco_functional $(eco_work)/edits.tcl
	cd $(project) && ECO_DIR=$(eco_work) ECO_START=$(eco_start)/mvr.odb ECO_EDITS=$(eco_work)/edits.tcl \
	  $(PNR_EXE) -no_init -threads 4 -exit eco/functional.tcl > $(eco_work)/functional.log 2>&1 \
	  || { tail -5 $(eco_work)/functional.log; exit 1; }

# every flip-flop, macro pin and output port of the patched netlist against the synthesis
$(eco_work)/functional_check.json: $(keys)/eco_functional_check $(eco_work)/functional.v
	cd $(project) && $(PYTHON) eco/spare_patch.py check $(eco_patch_args) --patched $(eco_work)/functional.v \
	  --patch $(eco_work)/patch.json --report $@

# First timing on placement parasitics: the start and the patch in func, the patch in shift.
# $(call eco_estimate,database,mode,output stem)
eco_estimate = cd $(eco_src) && ECO_TIMING_DB=$(1) ECO_TIMING_SDC=$(eco_src)/constraints/mvr_$(2).sdc \
  ECO_TIMING_PINS=$(eco_work)/timing_pins.txt ECO_TIMING_OUT=$(3) \
  $(orfs_make) run RUN_SCRIPT=$(project)/eco/functional_timing.tcl RUN_LOG_NAME_STEM=$(notdir $(3)) > /dev/null
eco_estimates := $(addprefix $(eco_work)/estimate/,start_func.txt functional_func.txt functional_shift.txt)
$(eco_estimates) &: $(keys)/eco_functional_timing $(eco_work)/functional.odb $(eco_work)/timing_pins.txt
	mkdir -p $(eco_work)/estimate
	$(call eco_estimate,$(eco_start)/mvr.odb,func,$(eco_work)/estimate/start_func)
	$(call eco_estimate,$(eco_work)/functional.odb,func,$(eco_work)/estimate/functional_func)
	$(call eco_estimate,$(eco_work)/functional.odb,shift,$(eco_work)/estimate/functional_shift)
	cat $(eco_estimates)

.PHONY: eco-functional
eco-functional: $(eco_work)/functional_check.json $(eco_estimates)

# Route, checks, timing and GDS of the metal-only change. The patch stage leaves in $(eco_work) the
# patched database and its DEF (functional.odb, functional.def), the nets whose connections changed
# (changed_nets.txt) and the spares that it took (taken_spares.txt).
eco_route := $(eco_work)/route
eco_timing := $(eco_work)/timing
eco_final := $(eco_work)/final
eco_inputs := $(addprefix $(eco_work)/,functional.odb functional.def changed_nets.txt taken_spares.txt)
eco_tech_lef := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
eco_timing_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_$(1)_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The new wiring stays on M2 to M5, with pin access on M1. M6 to M9 and the vias V5 to V8 keep every
# shape of release 1.2, as the sign-off configuration's frozen layers require.
eco_route_layers := M2-M5
eco_frozen_masks := M6,M7,M8,M9,V5,V6,V7,V8

# Each step runs again when the content of its inputs changes. The route's key reads the patch stage's
# files themselves, so they are brought up to date first.
$(eval $(call key,eco_route,eco/route_held.tcl eco/route_finish.tcl eco/route_wires.tcl eco/route_splice.py eco/route_compare.py \
  eco/route_check.tcl tools/pnr.tcl flow/route_layers.tcl flow/config.mk scripts/layout_read.tcl $(eco_inputs)))
$(keys)/eco_route: $(eco_inputs)
$(eval $(call key,eco_timing,eco/timing.tcl scripts/extract.tcl flow/config.mk,eco_route))
$(eval $(call key,eco_gds,eco/route_gds.py,eco_timing))

# Route of the changed nets alone, every other wire held, and the checks of that route: the spliced
# DEF and the database agree, no opens or rule violations, the database reads back as written, and
# only the changed and released nets differ from release 1.2, on the masks below M6.
eco_route_env = PLATFORM_DIR=$(PLATFORM_DIR) SIGNAL_LAYERS=$(eco_route_layers) CLOCK_TRUNK_LAYERS=$(eco_route_layers) \
  ROUTE_TOP_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(project)/flow/config.mk) \
  PNR_TCL=$(PNR_TCL) ROUTE_DEF=$(eco_work)/functional.def ROUTE_ODB=$(eco_work)/functional.odb \
  ROUTE_NETS=$(eco_work)/changed_nets.txt ROUTE_SPARES=$(eco_work)/taken_spares.txt ROUTE_DIR=$(eco_route)
$(eco_route)/mvr.odb: $(keys)/eco_route $(eco_inputs) $(eco_start)/mvr.gds
	@echo "$(eco_start_sha256)  $(eco_start)/mvr.def" | sha256sum --check --quiet \
	  || { echo "eco-layout: $(eco_start)/mvr.def is not the routed layout of release 1.2"; exit 1; }
	rm -rf $(eco_route) && mkdir -p $(eco_route)
	cd $(project) && $(eco_route_env) $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit eco/route_held.tcl > $(eco_route)/held.log 2>&1 \
	  || { tail -3 $(eco_route)/held.log; exit 1; }
	grep -E "^(taken spares|changed nets|held nets|violations left)" $(eco_route)/held.log
	cd $(project) && $(eco_route_env) $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit eco/route_finish.tcl > $(eco_route)/finish.log 2>&1 \
	  || { tail -3 $(eco_route)/finish.log; exit 1; }
	cd $(project) && $(PYTHON) eco/route_splice.py $(eco_work)/functional.def $(eco_route)/held.def \
	  $(eco_route)/spliced.def $(eco_work)/changed_nets.txt $(eco_route)/released_nets.txt
	cmp $(eco_route)/spliced.def $(eco_route)/mvr.def
	cd $(project) && $(eco_route_env) $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit eco/route_check.tcl > $(eco_route)/check.log 2>&1 \
	  || { tail -3 $(eco_route)/check.log; exit 1; }
	grep "^check:" $(eco_route)/check.log
	cmp $(eco_route)/mvr.def $(eco_route)/readback.def
	cd $(project) && $(PYTHON) eco/route_compare.py $(eco_start)/mvr.def $(eco_route)/mvr.def $(eco_work)/changed_nets.txt \
	  --released $(eco_route)/released_nets.txt --lef $(eco_tech_lef) --frozen $(eco_frozen_masks) \
	  --json $(eco_route)/compare.json > $(eco_route)/compare.txt; status=$$?; cat $(eco_route)/compare.txt; exit $$status

# timing of the routed ECO on sign-off's extraction of it, in both modes, with the patched constraints
# and the hold margin of the flow
eco_hold_margin := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(project)/flow/config.mk)
$(eco_timing)/timing.txt: $(keys)/eco_timing $(eco_route)/mvr.odb $(eco_work)/patched.stamp
	rm -rf $(eco_timing) && mkdir -p $(eco_timing)
	cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(eco_route)/mvr.def SPEF_OUT=$(eco_timing)/mvr.spef \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/extract.tcl > $(eco_timing)/extract.log 2>&1 \
	  || { tail -3 $(eco_timing)/extract.log; exit 1; }
	for mode in func shift; do \
	  cd $(eco_src) && PLATFORM_DIR=$(PLATFORM_DIR) ECO_DIR=$(eco_timing) ECO_MODE=$$mode HOLD_SLACK_MARGIN=$(eco_hold_margin) \
	    SLOW_LIB_FILES="$(call eco_timing_libs,SS)" FAST_LIB_FILES="$(call eco_timing_libs,FF)" \
	    ECO_ROUTED=$(eco_route)/mvr.odb ECO_SDC=$(eco_src)/constraints/mvr_$$mode.sdc ECO_SPEF=$(eco_timing)/mvr.spef \
	    ECO_SPARES=$(eco_work)/taken_spares.txt \
	    $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit $(project)/eco/timing.tcl > $(eco_timing)/timing_$$mode.log 2>&1 \
	    || { cat $(eco_timing)/timing_$$mode.txt; tail -1 $(eco_timing)/timing_$$mode.log; exit 1; }; \
	done
	cat $(eco_timing)/timing_func.txt $(eco_timing)/timing_shift.txt > $@
	cat $@

.PHONY: eco-layout eco-check eco-final
eco-layout: $(eco_route)/mvr.odb
eco-check: $(eco_timing)/timing.txt
eco-final: $(eco_final)/mvr.gds

# final layout of the ECO: database, DEF, netlist and GDS where its sign-off configuration reads them
# The GDS is streamed by the flow's own step in a variant of its own, whose technology file finds the
# LEFs from the DEF's folder. It lands only once it holds every new wire and via.
eco_variant := eco_1_3
eco_variant_results := $(orfs_work)/results/asap7/mvr/$(eco_variant)
$(eco_final)/mvr.gds: $(keys)/eco_gds $(eco_timing)/timing.txt
	mkdir -p $(eco_variant_results) $(orfs_work)/logs/asap7/mvr/$(eco_variant) $(orfs_work)/reports/asap7/mvr/$(eco_variant)
	rm -f $(eco_variant_results)/6_1_merged.gds $(eco_variant_results)/6_final.gds
	cp $(eco_route)/mvr.odb $(eco_variant_results)/6_final.odb
	cp $(eco_route)/mvr.def $(eco_variant_results)/6_final.def
	$(orfs) FLOW_VARIANT=$(eco_variant) do-gds
	cd $(project) && $(PYTHON) eco/route_gds.py $(eco_variant_results)/6_final.gds $(eco_start)/mvr.gds $(eco_route)/compare.json \
	  $(orfs_work)/objects/asap7/mvr/$(eco_variant)/klayout.lyt > $(eco_work)/gds_check.txt; \
	  status=$$?; cat $(eco_work)/gds_check.txt; exit $$status
	mkdir -p $(eco_final)
	cp $(eco_route)/mvr.odb $(eco_final)/mvr.odb
	cp $(eco_route)/mvr.def $(eco_final)/mvr.def
	cp $(eco_route)/mvr.v $(eco_final)/mvr.v
	cp $(eco_variant_results)/6_final.gds $(eco_final)/mvr.gds

# Sign-off's DRC draws about a fifth of the die's windows. Each window that holds new wiring must be
# drawn by one of the runs in ECO_DRC_RUNS, their --out folders, each run with a --seed of its own.
ECO_DRC_RUNS ?= build/signoff/mvr_eco
.PHONY: eco-drc-windows
eco-drc-windows: $(eco_final)/mvr.gds
	cd $(project) && $(PYTHON) eco/drc_windows.py $(eco_route)/compare.json $(eco_final)/mvr.gds \
	  $(addsuffix /drc,$(ECO_DRC_RUNS)) --list $(eco_work)/drc_windows.txt


# hand-off views of the ECO layout, made by the views' own rules with the ECO's folders; the spare list
# holds the spares still free, checked against those the patch took, and a metal-only change keeps the
# chip's abstract
eco_views := $(eco_work)/views
.PHONY: eco-views
eco-views: $(eco_final)/mvr.gds $(eco_start_views)/mvr.lef
	$(MAKE) --no-print-directory flow-views final=$(eco_final) handoff_dir=$(eco_views) handoff_logs=$(eco_work)/handoff \
	  handoff_spares_taken=$(eco_work)/taken_spares.txt -o $(eco_final)/mvr.gds
	@cmp -s $(eco_views)/mvr.lef $(eco_start_views)/mvr.lef \
	  && echo "eco-views: the LEF abstract is byte for byte that of release 1.2" \
	  || { echo "eco-views: FAIL, the LEF abstract differs from that of release 1.2"; exit 1; }

# picture of the ECO layout for the documents, made as the picture of release 1.2
.PHONY: eco-picture
eco-picture: $(eco_final)/mvr.gds
	$(MAKE) --no-print-directory $(eco_final)/mvr.png final=$(eco_final) -o $(eco_final)/mvr.gds

# where the ECO lies: the spares taken and the wiring added and removed, over the die and its SRAMs
$(eco_final)/eco_wiring.png: $(eco_final)/mvr.gds $(project)/eco/picture.py
	cd $(project) && $(PYTHON) eco/picture.py $(eco_final)/mvr.def $(eco_route)/compare.json $(eco_work)/taken_spares.txt $@ \
	  --lef $(PLATFORM_DIR)/lef/fakeram*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_*.lef
eco-picture: $(eco_final)/eco_wiring.png

# sign-off of the ECO under its own configuration
.PHONY: eco-signoff-run
eco-signoff-run:
	$(SIGNOFF) run signoff/mvr_eco.toml $(SIGNOFF_ARGS) --out build/signoff/mvr_eco

# The floorplan and scan-target check of CI, on the ECO layout: every taken spare flop on a chain of
# one clock, and only untouched spares on none.
.PHONY: eco-floorplan-check
eco-floorplan-check: $(eco_final)/mvr.gds
	@mkdir -p $(eco_work)/reports
	@cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(eco_final)/mvr.def CHECK_NETLIST=$(eco_synth)/mvr.v \
	  CHECK_REPORT=$(eco_work)/reports/floorplan.txt openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl \
	  > $(eco_work)/reports/floorplan.log 2>&1; status=$$?; cat $(eco_work)/reports/floorplan.txt 2>/dev/null; \
	  test $$status = 0 && echo "PASS eco-floorplan-check" || { echo "FAIL eco-floorplan-check"; exit 1; }

# The four-state reset simulation of the own checks, on the ECO layout's netlist with its spares
.PHONY: eco-reset-x-layout
eco-reset-x-layout: $(eco_final)/mvr.gds
	@$(MAKE) --no-print-directory -s -f scripts/checks.mk check-reset-x-netlist CHECKS_SYNTH_NETLIST=$(eco_final)/mvr.v \
	  CHECKS_DESIGN=$(project)/eco/design.json checks_dir=$(eco_work)/checks

# Equivalence of the ECO's final netlist with the patched RTL, passed only on a whole proof. The new
# registers stand on spare flops, which the netlist for the proof calls by the registers' names from
# the patch record, so that the checker pairs them.
eco_equivalence := $(eco_work)/equivalence
.PHONY: eco-equivalence
eco-equivalence: $(eco_final)/mvr.gds
	@rm -rf $(eco_equivalence) && mkdir -p $(eco_equivalence)
	@cd $(project) && NETLIST_DB=$(eco_final)/mvr.odb NETLIST_OUT=$(eco_equivalence)/mvr_spares.v \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/netlist_final.tcl > $(eco_equivalence)/netlist.log 2>&1 \
	  && $(PYTHON) eco/proof_names.py $(eco_equivalence)/mvr_spares.v $(eco_work)/patch.json $(eco_equivalence)/mvr_noscan.v \
	  || { echo "eco-equivalence: FAIL, no netlist for the proof from $(eco_final)/mvr.odb"; exit 1; }
	@$(call equivalence,$(eco_rtl),$(eco_equivalence)/mvr_noscan.v,$(eco_synth),$(eco_equivalence)/check,$(patsubst %VT,%,$(CELL_VT)),$(FLOW_THREADS)) \
	  > $(eco_equivalence)/check.log 2>&1; status=$$?; outcome=$$(tail -1 $(eco_equivalence)/check.log); \
	  case "$$status:$$outcome" in \
	    "0:equivalence: PASS, "*) echo "eco-equivalence: $${outcome#equivalence: }" ;; \
	    *) echo "eco-equivalence: FAIL, $${outcome#equivalence: }"; exit 1 ;; \
	  esac
