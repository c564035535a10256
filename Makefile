# Novaculite-MVR: tests, layout and sign-off of the flat macro mvr, run from the repository's root.
# LEVEL=mvr (the default) builds release 1.5's layout, LEVEL=mvr_c the derivative's smaller outline, and
# LEVEL=mvr_c64 that outline with each luma bank in two 256x64 macros.

SIGNOFF ?= signoff
LEVEL ?= mvr

# layout stages and the project's own checks
include flow/flow.mk
include flow/reference.mk
CONFIG := $(level_toml)
CHECKS_DEF ?= $(final)/mvr.def
CHECKS_SYNTH_NETLIST ?= $(synth_dir)/mvr.v
CHECKS_DIR ?= $(if $(filter mvr,$(LEVEL)),$(project)/build/checks,$(work)/checks)
VIEWS_DIR ?= $(handoff_dir)
LEVEL_SETTINGS ?= $(patsubst $(project)/%,%,$(level_settings))
CHECKS_DESIGN ?= $(project)/$(level_design)
export CHECKS_DEF CHECKS_SYNTH_NETLIST CHECKS_DIR VIEWS_DIR LEVEL_SETTINGS CHECKS_DESIGN
include scripts/checks.mk

.DEFAULT_GOAL := ci
.PHONY: ci ci-parts ci-function ci-function-mvr_c64 ci-early ci-mvr_c ci-mvr_c64 check-period signoff signoff-run lock

# every landing: the specification's checks of the sources, the flow through global placement,
# equivalence of its netlist, the early sign-off of the placed DEF and the floorplan check
# The sources' checks run beside the flow, and the placed design's checks beside each other.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-parts

ci-parts: lock check-period ci-function ci-function-mvr_c64 ci-flow ci-early ci-mvr_c ci-mvr_c64 pin-list-mvr_c-check \
  check-sram-halves

# the derivatives' flows through global placement, their checks and their early sign-offs, each in its
# own folder; mvr_c64's own RTL also gets sign-off's design, bench and coverage checks, started early
# The level's check folders and inputs are exported for the checks, so a make of another level must
# not inherit them: two levels' SLVT checks once wrote into one log.
other_level = env -u CHECKS_DEF -u CHECKS_SYNTH_NETLIST -u CHECKS_DIR -u VIEWS_DIR -u LEVEL_SETTINGS -u CHECKS_DESIGN \
  $(MAKE) --no-print-directory LEVEL=$(1)

ci-mvr_c:
	$(call other_level,mvr_c) ci-flow ci-early

ci-mvr_c64:
	$(call other_level,mvr_c64) ci-flow ci-early

ci-function-mvr_c64:
	$(call other_level,mvr_c64) ci-function

# design.json's clock and bench runs carry the core period of constraints/mvr_period.sdc
check-period:
	@$(PYTHON) scripts/check_period.py

lock:
	$(SIGNOFF) lock

# mvr_c64's RTL differs from mvr's in the bank wrapper alone, which the split-bank simulation covers, so
# CI runs its design, bench and coverage checks and leaves its mutants to its sign-off: with both levels'
# mutants CI took 24 minutes beside a sign-off run.
ci_checks_mvr := lock,design,bench,mutants,coverage
ci_checks_mvr_c64 := lock,design,bench,coverage
CI_CHECKS ?= $(if $(filter mvr_c64,$(LEVEL)),$(ci_checks_mvr_c64),$(ci_checks_mvr))
ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff-ci$(level_suffix)

ci-early: flow-early

# A release from a clean checkout: the reference of release 1.0's pins, the layout to GDS and its views,
# the whole sign-off, the final netlist's equivalence with the RTL, and the checks that sign-off does not
# make, on the final layout.
signoff: $(level_reference_def) flow-final signoff-run
	@status=0; $(MAKE) --no-print-directory flow-equivalence-final || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

# SIGNOFF_ARGS=--record after a change that moves the figures, --release for a release
signoff-run: $(level_reference_def)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL)
