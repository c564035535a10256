# The project's own checks beside sign-off, for the top Makefile or `make -f scripts/checks.mk TARGET`.
# Each target prints one PASS or FAIL line. `checks` runs them all and fails if any failed.

checks_project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
checks_mk := $(lastword $(MAKEFILE_LIST))
include $(checks_project)/tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# inputs, as sign-off reads them
CHECKS_DEF ?= $(checks_project)/build/flow/final/mvr.def
CHECKS_SYNTH_NETLIST ?= $(checks_project)/build/flow/synth/mvr.v

# "extracted" for the final layout, or "placement" to try the clock checks on a placed design
CHECKS_PARASITICS ?= extracted

CHECKS_DIR ?= $(checks_project)/build/checks
checks_dir := $(CHECKS_DIR)
CHECKS_DESIGN ?= $(checks_project)/design.json
checks_rtl := $(addprefix $(checks_project)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))' 2>/dev/null))
checks_macros := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["macros"]))' 2>/dev/null)
checks_srams := $(patsubst %,$(checks_project)/sim/%.v,$(checks_macros))
# the macros' views for the layout scripts, unless the flow has named them
SRAM_CELLS ?= $(checks_macros)
export SRAM_CELLS
checks_srams_missing := $(filter-out $(wildcard $(checks_srams)),$(checks_srams))
checks_cells := $(checks_dir)/cells/asap7_cells.v
verdict := $(checks_project)/scripts/verdict.sh
openroad_run := cd $(checks_project) && PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads 3 -exit

export SIMULATE OPENROAD PLATFORM_DIR

check_targets := check-sram-models check-sram-halves check-reset-x-rtl check-reset-x-netlist check-scan-shift \
  check-clock-tree check-clock-slew check-slvt check-outline check-pins check-views check-abstract

.PHONY: checks $(check_targets) checks-clean
checks:
	@status=0; for target in $(check_targets); do \
	  $(MAKE) --no-print-directory -s -f $(checks_mk) $$target || status=1; \
	done; exit $$status

# cell models for the netlist simulations
$(checks_cells): $(checks_project)/sim/cell_models.sh
	@$< $(PLATFORM_DIR)/verilog/stdcell $@

# $(call with_cells,check name)
with_cells = $(MAKE) --no-print-directory -s -f $(checks_mk) $(checks_cells) \
  || { echo "FAIL $(1): no cell models from $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }

# $(call srams_present,check name): the level's macros must each have a model sim/MACRO.v
srams_present = $(if $(checks_macros),,echo "FAIL $(1): no macros read from $(CHECKS_DESIGN)"; exit 1) \
  $(if $(checks_srams_missing),echo "FAIL $(1): no SRAM model $(checks_srams_missing) for the macros of $(CHECKS_DESIGN)"; exit 1)

# SRAM models
sram_models := $(addprefix $(checks_project)/sim/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x32.v)

check-sram-models:
	@$(verdict) sram-models $(checks_dir)/sram_models.log $(SIMULATE) sram_models_tb \
	  $(checks_project)/sim/sram_models_tb.sv $(sram_models)

# The luma bank of two 256x64 halves against one 256x128 macro, once with the kit's models and once
# with ours. The kit's models OR a write into the old word, and the two banks must agree there too.
CHECKS_SRAM_HALVES ?= $(checks_project)/rtl/mvr_sram_256x128_halves.sv

check-sram-halves:
	@status=0; \
	$(verdict) sram-halves $(checks_dir)/sram_halves_kit.log $(SIMULATE) sram_halves_tb +models=kit \
	  $(checks_project)/sim/sram_halves_tb.sv $(CHECKS_SRAM_HALVES) \
	  $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram_256x128.v || status=1; \
	$(verdict) sram-halves $(checks_dir)/sram_halves.log $(SIMULATE) sram_halves_tb +models=project \
	  $(checks_project)/sim/sram_halves_tb.sv $(CHECKS_SRAM_HALVES) \
	  $(checks_project)/sim/fakeram_256x64.v $(checks_project)/sim/fakeram_256x128.v || status=1; \
	exit $$status

# control outputs after reset, from an all-unknown start
check-reset-x-rtl:
	@$(call srams_present,reset-x-rtl)
	@$(call with_cells,reset-x-rtl)
	@test -n "$(checks_rtl)" || { echo "FAIL reset-x-rtl: no RTL files in design.json"; exit 1; }
	@$(verdict) reset-x-rtl $(checks_dir)/reset_x_rtl.log $(SIMULATE) reset_x_tb +check=reset-x-rtl \
	  $(checks_project)/sim/reset_x_tb.sv $(checks_rtl) $(checks_srams) $(checks_cells)

check-reset-x-netlist:
	@$(call srams_present,reset-x-netlist)
	@$(call with_cells,reset-x-netlist)
	@$(verdict) reset-x-netlist $(checks_dir)/reset_x_netlist.log $(SIMULATE) reset_x_tb +check=reset-x-netlist \
	  $(checks_project)/sim/reset_x_tb.sv $(CHECKS_SYNTH_NETLIST) $(checks_srams) $(checks_cells)

# scan shift through every chain of the layout
check-scan-shift:
	@$(call srams_present,scan-shift)
	@$(call with_cells,scan-shift)
	@cd $(checks_project) && sim/scan_shift.sh $(CHECKS_DEF) $(checks_dir)/scan $(checks_cells) $(checks_srams)

# Clock measurements: one session for each corner and mode, from parasitics extracted once. They are
# taken again when the layout, the constraints, the scripts or these settings change.
clock_dir := $(checks_dir)/clock
clock_key := $(clock_dir)/key
clock_settings := $(CHECKS_DEF) $(CHECKS_PARASITICS) $(PLATFORM_DIR)
clock_inputs := $(wildcard $(CHECKS_DEF)) $(wildcard $(checks_project)/constraints/*.sdc) \
  $(addprefix $(checks_project)/scripts/,layout_read.tcl clock_measure.tcl) $(clock_key)
clock_spef := $(if $(filter placement,$(CHECKS_PARASITICS)),,$(clock_dir)/mvr.spef)
tree_reports := $(clock_dir)/slow_func.txt $(clock_dir)/fast_func.txt
slew_reports := $(tree_reports) $(clock_dir)/slow_shift.txt $(clock_dir)/fast_shift.txt \
  $(clock_dir)/typical_func.txt $(clock_dir)/typical_shift.txt

.PHONY: checks-force
checks-force:

$(clock_key): checks-force
	@mkdir -p $(clock_dir)
	@echo '$(clock_settings)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(clock_dir)/mvr.spef: $(wildcard $(CHECKS_DEF)) $(checks_project)/scripts/extract.tcl $(clock_key)
	@$(openroad_run) scripts/extract.tcl > $(clock_dir)/extract.log 2>&1 \
	  || { grep -m1 -E '^(Error|\[ERROR)' $(clock_dir)/extract.log; rm -f $@; exit 1; }

$(clock_dir)/%.txt: $(clock_inputs) $(clock_spef)
	@rm -f $@
	@$(openroad_run) scripts/clock_measure.tcl > $(clock_dir)/$*.log 2>&1 \
	  || { grep -m1 -E '^(Error|\[ERROR)' $(clock_dir)/$*.log; rm -f $@; exit 1; }

$(clock_dir)/mvr.spef: export LAYOUT_DEF = $(CHECKS_DEF)
$(clock_dir)/%.txt: export LAYOUT_DEF = $(CHECKS_DEF)
$(clock_dir)/mvr.spef: export SPEF_OUT = $(clock_dir)/mvr.spef
$(clock_dir)/%.txt: export CLOCK_NAME = clk
$(clock_dir)/%.txt: export CLOCK_CORNER = $(word 1,$(subst _, ,$*))
$(clock_dir)/%.txt: export CLOCK_MODE = $(word 2,$(subst _, ,$*))
$(clock_dir)/%.txt: export CLOCK_SDC = constraints/mvr_$(word 2,$(subst _, ,$*)).sdc
$(clock_dir)/%.txt: export CLOCK_PARASITICS = $(if $(clock_spef),$(clock_spef),placement)
$(clock_dir)/%.txt: export CLOCK_REPORT = $@

# $(call measured,check name,reports)
measured = $(MAKE) --no-print-directory -s -f $(checks_mk) $(2) > $(clock_dir)/$(1).log 2>&1 \
  || { echo "FAIL $(1): $(CHECKS_DEF) could not be measured ($$(head -c 200 $(clock_dir)/$(1).log | head -1)), see $(clock_dir)"; exit 1; }

check-clock-tree:
	@mkdir -p $(clock_dir)
	@$(call measured,clock-tree,$(tree_reports))
	@cd $(checks_project) && $(verdict) clock-tree $(clock_dir)/clock_tree_verdict.log tclsh scripts/check_clock_tree.tcl $(tree_reports)

check-clock-slew:
	@mkdir -p $(clock_dir)
	@$(call measured,clock-slew,$(slew_reports))
	@cd $(checks_project) && $(verdict) clock-slew $(clock_dir)/clock_slew_verdict.log tclsh scripts/check_clock_slew.tcl $(slew_reports)

# cells, outline and pins of the final layout
layout_check = cd $(checks_project) && LAYOUT_DEF=$(CHECKS_DEF) SYNTH_NETLIST=$(CHECKS_SYNTH_NETLIST) \
  $(verdict) $(1) $(checks_dir)/layout/$(1).log $(OPENROAD) -no_init -threads 3 -exit scripts/$(2)

check-slvt:
	@$(call layout_check,slvt-share,check_slvt.tcl)

check-outline:
	@$(call layout_check,outline,check_outline.tcl)

check-pins:
	@$(call layout_check,pin-edges,check_pins.tcl)

# Grade timing report (not a check): failing endpoints by unit (or those under GRADE_SLACK_MAX ps, in the
# bins GRADE_BINS), each unit's worst path and both cycles of the hop, setup at SS and hold at FF in
# func, from GRADE_SPEF (default: the extraction above).
GRADE_SPEF ?= $(clock_dir)/mvr.spef
GRADE_OUT ?= $(checks_dir)/grade
.PHONY: timing-grade
timing-grade: $(if $(filter $(clock_dir)/mvr.spef,$(GRADE_SPEF)),$(clock_dir)/mvr.spef)
	@mkdir -p $(GRADE_OUT)
	@cd $(checks_project) && for corner in SS FF; do \
	  LAYOUT_DEF=$(CHECKS_DEF) GRADE_SPEF=$(GRADE_SPEF) GRADE_OUT=$(GRADE_OUT) GRADE_CORNER=$$corner GRADE_SDC=constraints/mvr_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads 4 -exit scripts/timing_grade.tcl > $(GRADE_OUT)/$$corner.log 2>&1 \
	    || { echo "timing-grade: the $$corner session stopped, see $(GRADE_OUT)/$$corner.log"; exit 1; }; \
	done
	@cat $(GRADE_OUT)/histogram_SS.txt; grep -h '^===\|mean clock' $(GRADE_OUT)/hop_SS.txt $(GRADE_OUT)/hop_FF.txt

# The views' LEF abstract must match the final layout, pin by pin. mvr's must also be release 1.3's
# byte for byte (release 1.2's too), so that the chip keeps the abstract it has; mvr_c's is its own.
# mvr_c64 takes mvr_c 1.0's place under the chip's abstract of it, so its PIN sections (signal pins and
# the M8 and M9 supply mesh), taken in order, must be those of mvr_c 1.0's LEF (C3, ee4432cb...) byte for
# byte; its obstructions are its own.
LEVEL ?= mvr
ABSTRACT_SHA256 ?= $(if $(filter mvr,$(LEVEL)),7cd52cd5567ea5338f7680fbde0fdf53891bda6c35a71ecdbca580c6eb036d5e)
ABSTRACT_PINS_SHA256 ?= $(if $(filter mvr_c64,$(LEVEL)),23bb0aa274652d466d3680178153b594af6cddf3d218509380aa2bbedc865ced)
.PHONY: check-abstract
check-abstract:
	@lef=$(VIEWS_DIR)/mvr.lef; test -s $$lef || { echo "FAIL abstract: $$lef is missing"; exit 1; }
	@cd $(checks_project) && LAYOUT_DEF=$(CHECKS_DEF) ABSTRACT_LEF=$(VIEWS_DIR)/mvr.lef \
	  $(verdict) abstract-layout $(checks_dir)/layout/abstract-layout.log $(OPENROAD) -no_init -threads 3 -exit scripts/check_abstract.tcl
	@if [ -n "$(ABSTRACT_SHA256)" ]; then sum=$$(sha256sum $(VIEWS_DIR)/mvr.lef | cut -d' ' -f1); \
	  if [ "$$sum" = "$(ABSTRACT_SHA256)" ]; then echo "PASS abstract: mvr.lef is release 1.3's (SHA-256 $$(echo $$sum | cut -c1-8)...)"; \
	  else echo "FAIL abstract: mvr.lef differs from release 1.3's (SHA-256 $$sum)"; exit 1; fi; \
	elif [ -n "$(ABSTRACT_PINS_SHA256)" ]; then \
	  pins=$$(grep -c '^  PIN ' $(VIEWS_DIR)/mvr.lef); sum=$$(awk '/^  PIN /,/^  END /' $(VIEWS_DIR)/mvr.lef | sha256sum | cut -d' ' -f1); \
	  if [ "$$pins" -gt 0 ] && [ "$$sum" = "$(ABSTRACT_PINS_SHA256)" ]; then echo "PASS abstract: the $$pins pins of mvr.lef are mvr_c 1.0's byte for byte"; \
	  else echo "FAIL abstract: the $$pins pins of mvr.lef differ from mvr_c 1.0's (SHA-256 $$sum)"; exit 1; fi; \
	else echo "PASS abstract: $(LEVEL) has no earlier abstract to keep, so only the layout check above applies"; fi

# hand-off views against each other and against the flat timing
include $(checks_project)/scripts/views.mk

checks-clean:
	rm -rf $(checks_dir)
