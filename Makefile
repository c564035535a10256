# Novaculite-MVR: tests, layout and sign-off of the flat macro mvr, run from the repository's root.

SIGNOFF ?= signoff
CONFIG := signoff/mvr.toml

# layout stages and the project's own checks
include flow/flow.mk
include flow/reference.mk
include eco/eco.mk
CHECKS_DEF ?= $(project)/build/flow/final/mvr.def
CHECKS_SYNTH_NETLIST ?= $(project)/build/flow/synth/mvr.v
include scripts/checks.mk

.DEFAULT_GOAL := ci
.PHONY: ci ci-parts ci-function ci-eco-function ci-early signoff signoff-1.2 signoff-run lock

# every landing: the specification's checks of the sources, those of the patched sources of release
# 1.3, the flow through global placement, equivalence of its netlist, the early sign-off of the placed
# DEF and the floorplan check
# The sources' checks run beside the flow, and the placed design's checks beside each other.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-parts

ci-parts: lock ci-function ci-eco-function ci-flow ci-early

lock:
	$(SIGNOFF) lock

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# the sources of release 1.3: the patched copy's design rules, bench, mutants and coverage
ci-eco-function: $(eco_work)/patched.stamp
	$(SIGNOFF) run signoff/mvr_eco.toml --only design,bench,mutants,coverage --out build/signoff-ci-eco

ci-early: flow-early

# Release 1.3 from a clean checkout: the reference of release 1.0's pins, the layout of release 1.2 to
# GDS, the check that it is the released one, the metal-only ECO on it, its views and its sign-off under
# its own configuration, and the checks that sign-off does not make, on the ECO layout.
eco_checks := CHECKS_DEF=$(eco_final)/mvr.def CHECKS_SYNTH_NETLIST=$(eco_synth)/mvr.v \
  CHECKS_DESIGN=$(project)/eco/design.json VIEWS_DIR=$(eco_views)
signoff: $(reference_def) flow-final eco-start-check eco-final eco-views eco-signoff-run
	@status=0; $(MAKE) --no-print-directory checks $(eco_checks) || status=1; \
	  $(MAKE) --no-print-directory eco-reset-x-layout || status=1; \
	  $(MAKE) --no-print-directory eco-floorplan-check || status=1; \
	  $(MAKE) --no-print-directory eco-equivalence || status=1; exit $$status

# Release 1.2 alone, on its own configuration.
signoff-1.2: flow-final signoff-run
	$(MAKE) --no-print-directory flow-equivalence-final
	$(MAKE) --no-print-directory checks

# SIGNOFF_ARGS=--record after a change that moves the figures, --release for a release
signoff-run: $(reference_def)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/mvr
