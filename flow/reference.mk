# Pins of release 1.0, rebuilt from its commit, for the top Makefile or `make -f flow/reference.mk TARGET`.

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# Release 1.0 is commit 1ba5869. Its sources are exported into the build folder and run through their
# own flow to global placement, the first stage with every pin placed.
reference_commit := 1ba5869
# The thread count is pinned so that the reference repeats. The DEF came out byte for byte the same at
# 1 to 4 threads, and taken on to the final layout it equals the DEF of release 1.0, built at 8.
reference_threads := 4
reference_dir := $(project)/build/reference/1_0
reference_source := $(reference_dir)/src
reference_stage := 3_3_place_gp
reference_def := $(reference_dir)/pins.def

# The stamp holds the full commit id and the settings, and changes only when they do.
$(reference_dir)/stamp: FORCE
	@mkdir -p $(reference_dir)
	@{ git -C $(project) rev-parse $(reference_commit)^{commit} && echo '$(reference_stage) $(reference_threads)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reference: $(reference_commit) to be rebuilt"; fi

# Variables given to the calling make must not reach release 1.0's flow, so MAKEFLAGS is cleared. That
# flow names its targets by the physical path of its folder, which differs where build is a link.
$(reference_def): $(reference_dir)/stamp
	rm -rf $(reference_source) $@
	mkdir -p $(reference_source)
	git -C $(project) archive $(reference_commit) | tar -x -C $(reference_source)
	cd $(reference_source) && MAKEFLAGS= $(MAKE) --no-print-directory -f flow/flow.mk FLOW_THREADS=$(reference_threads) \
	  "$$(pwd -P)/build/flow/$(reference_stage)/mvr.def"
	cp $(reference_source)/build/flow/$(reference_stage)/mvr.def $@

# Pins and outline of mvr_c 1.0 (commit 5bd04d0), the reference of mvr_c64's frozen check, rebuilt the
# same way from that commit's own flow for LEVEL=mvr_c through global placement. Its 256x128 macros are
# dropped with their connections (flow/def_drop_cells.py), since they have no view in mvr_c64's set.
reference_c_commit := 5bd04d0
reference_c_dir := $(project)/build/reference/mvr_c_1_0
reference_c_source := $(reference_c_dir)/src
reference_c_def := $(reference_c_dir)/pins.def

$(reference_c_dir)/stamp: FORCE
	@mkdir -p $(reference_c_dir)
	@{ git -C $(project) rev-parse $(reference_c_commit)^{commit} && echo '$(reference_stage) $(reference_threads)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reference: $(reference_c_commit) to be rebuilt"; fi

$(reference_c_def): $(reference_c_dir)/stamp $(project)/flow/def_drop_cells.py
	rm -rf $(reference_c_source) $@
	mkdir -p $(reference_c_source)
	git -C $(project) archive $(reference_c_commit) | tar -x -C $(reference_c_source)
	cd $(reference_c_source) && MAKEFLAGS= $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=mvr_c FLOW_THREADS=$(reference_threads) \
	  "$$(pwd -P)/build/mvr_c/$(reference_stage)/mvr.def"
	$(PYTHON) $(project)/flow/def_drop_cells.py $(reference_c_source)/build/mvr_c/$(reference_stage)/mvr.def $@ \
	  fakeram_256x128

# the reference that each level's frozen check reads
level_reference_def = $(if $(filter mvr_c64,$(LEVEL)),$(reference_c_def),$(reference_def))

# pin list for the flow, written again from the reference
.PHONY: reference pin-list pin-list-check FORCE
FORCE:

reference: $(reference_def) $(reference_c_def)

pin-list: $(reference_def)
	$(PYTHON) $(project)/flow/pin_list.py --commit $(reference_commit) --stage $(reference_stage) $< $(project)/flow/pins.csv

# The committed list must equal the one written from the reference.
pin-list-check: $(reference_def)
	$(PYTHON) $(project)/flow/pin_list.py --commit $(reference_commit) --stage $(reference_stage) $< $(reference_dir)/pins.csv
	diff -q $(project)/flow/pins.csv $(reference_dir)/pins.csv

# The derivative's pin list: release 1.0's list in mvr_c's die, each edge in the same order. The dies are
# those of the two levels' flow settings.
die_of = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(1)))
pin_scale = $(PYTHON) $(project)/flow/pin_scale.py --die $(call die_of,$(project)/flow/mvr_c.mk) \
  --from-die $(call die_of,$(project)/flow/config.mk) $(project)/flow/pins.csv
.PHONY: pin-list-mvr_c pin-list-mvr_c-check
pin-list-mvr_c:
	$(pin_scale) $(project)/flow/mvr_c_pins.csv

pin-list-mvr_c-check:
	@mkdir -p $(project)/build/pin_list
	@$(pin_scale) $(project)/build/pin_list/mvr_c_pins.csv
	@diff -q $(project)/flow/mvr_c_pins.csv $(project)/build/pin_list/mvr_c_pins.csv \
	  && echo "PASS pin-list-mvr_c: flow/mvr_c_pins.csv is what flow/pin_scale.py writes"
