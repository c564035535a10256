# Check of the hand-off views, for scripts/checks.mk.

STA ?= sta

# views, the constraints whose budgets the models are timed with, and the slack tolerances in ps
VIEWS_DIR ?= $(checks_project)/build/flow/views
VIEWS_CONSTRAINTS_ROOT ?= $(checks_project)
VIEWS_SETUP_TOLERANCE ?= 3
VIEWS_HOLD_TOLERANCE ?= 3
# a model's port timing may lie at most 5% of the core period from the flat layout's
VIEWS_ORIGIN_LIMIT ?= $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 * 0.05 }' $(checks_project)/constraints/mvr_period.sdc)
VIEWS_PESSIMISM_LIMIT ?= 10
VIEWS_VT ?= L SL

views_dir := $(checks_dir)/views
views_needed := mvr.lef mvr.v mvr_ss.lib mvr_ff.lib mvr_ss.spef mvr_ff.spef mvr_func.sdc

# $(call views_session,name,command,settings)
views_session = cd $(checks_project) && PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_VT="$(VIEWS_VT)" \
  VIEWS_WORK=$(views_dir) $(3) $(2) > $(views_dir)/$(1).log 2>&1 \
  || { echo "FAIL views: the $(1) session stopped ($$(grep -m1 -E '^(Error|\[ERROR)' $(views_dir)/$(1).log | cut -c1-160)), see $(views_dir)/$(1).log"; \
       exit 1; }

# $(call views_timing,side,corner)
views_timing = $(call views_session,$(1)_$(2),$(STA) -no_splash -exit scripts/check_views_timing.tcl, \
  VIEWS_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_FIGURES=$(views_dir)/$(1)_$(2) VIEWS_CONSTRAINTS_ROOT=$(VIEWS_CONSTRAINTS_ROOT))

.PHONY: check-views
check-views:
	@rm -rf $(views_dir) && mkdir -p $(views_dir)
	@test -n "$(VIEWS_ORIGIN_LIMIT)" || { echo "FAIL views: no core_period in constraints/mvr_period.sdc"; exit 1; }
	@for view in $(views_needed); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "FAIL views: $(VIEWS_DIR)/$$view is missing"; exit 1; }; \
	done
	@$(call views_session,ports,$(OPENROAD) -no_init -threads 2 -exit scripts/check_views.tcl,VIEWS_REPORT=$(views_dir)/ports.txt)
	@$(call views_timing,flat,SS)
	@$(call views_timing,model,SS)
	@$(call views_timing,flat,FF)
	@$(call views_timing,model,FF)
	@cd $(checks_project) && $(verdict) views $(views_dir)/verdict.log tclsh scripts/check_views_verdict.tcl \
	  $(views_dir)/ports.txt $(views_dir) $(VIEWS_SETUP_TOLERANCE) $(VIEWS_HOLD_TOLERANCE) $(VIEWS_ORIGIN_LIMIT) $(VIEWS_PESSIMISM_LIMIT)
