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
$(eval $(call key,eco_synth,$(SYNTH_SCRIPT),eco_patched))

# patched copy of the sources
$(eco_work)/patched.stamp: $(keys)/eco_patched
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cd $(project) && cp -r rtl constraints tb $(eco_src)/
	cd $(eco_src) && for patch in $(eco_patches); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the settings of 1.2, run in the copy so that its constraints read
# the copy's common file. It shows the cones that the change touches; the layout takes them on spares.
$(eco_synth)/mvr.v: $(keys)/eco_synth $(eco_work)/patched.stamp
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
