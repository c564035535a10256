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

# The ECO starts from the routed layout of release 1.2, whose DEF must come out as released.
eco_start_sha256 := 80d5e775f740c8329a8ae53d3440b2b6b7eb1737ee5d3487810ba9f9574104b9
.PHONY: eco-start-check
eco-start-check: $(final)/mvr.gds
	@echo "$(eco_start_sha256)  $(final)/mvr.def" | sha256sum --check --quiet \
	  || { echo "eco-start-check: FAIL, $(final)/mvr.def is not the routed layout of release 1.2"; exit 1; }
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
    $(keys)/eco_plan $(eco_synth)/mvr.v $(final)/mvr.gds $(handoff_dir)/mvr_spares.csv
	cd $(project) && $(PYTHON) eco/spare_patch.py plan $(eco_patch_args) --layout $(final)/mvr.v \
	  --start-def $(final)/mvr.def --spares $(handoff_dir)/mvr_spares.csv --out $(eco_work) \
	  > $(eco_work)/plan.log 2>&1 || { tail -5 $(eco_work)/plan.log; exit 1; }
	cat $(eco_work)/plan.log

# the edits on a copy of the database, the nets that they change, the spares taken and the chains
$(eco_work)/functional.odb $(eco_work)/functional.def $(eco_work)/functional.v $(eco_work)/changed_nets.txt \
    $(eco_work)/taken_spares.txt $(eco_work)/scan_chains.txt &: $(keys)/eco_functional $(eco_work)/edits.tcl
	cd $(project) && ECO_DIR=$(eco_work) ECO_START=$(final)/mvr.odb ECO_EDITS=$(eco_work)/edits.tcl \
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
	$(call eco_estimate,$(final)/mvr.odb,func,$(eco_work)/estimate/start_func)
	$(call eco_estimate,$(eco_work)/functional.odb,func,$(eco_work)/estimate/functional_func)
	$(call eco_estimate,$(eco_work)/functional.odb,shift,$(eco_work)/estimate/functional_shift)
	cat $(eco_estimates)

.PHONY: eco-functional
eco-functional: $(eco_work)/functional_check.json $(eco_estimates)

# final layout of the ECO, where its sign-off configuration reads it
eco_final := $(eco_work)/final

# hand-off views of the ECO layout, made by the views' own rules with the ECO's folders; the spare list
# holds the spares still free, checked against those the patch took
eco_views := $(eco_work)/views
.PHONY: eco-views
eco-views: $(eco_final)/mvr.gds
	$(MAKE) --no-print-directory flow-views final=$(eco_final) handoff_dir=$(eco_views) handoff_logs=$(eco_work)/handoff \
	  handoff_spares_taken=$(eco_work)/taken_spares.txt

# picture of the ECO layout for the documents, made as the picture of release 1.2
.PHONY: eco-picture
eco-picture: $(eco_final)/mvr.gds
	$(MAKE) --no-print-directory $(eco_final)/mvr.png final=$(eco_final)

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
