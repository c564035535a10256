# Hand-off views of the final layout, for flow/flow.mk.

STA ?= sta

handoff_dir := $(work)/views
handoff_logs := $(work)/handoff
handoff_vt := $(patsubst %VT,%,$(CELL_VT))
handoff_layout := $(final)/mvr.gds $(project)/flow/handoff.tcl
handoff_sdc := $(project)/constraints/mvr_func.sdc $(project)/constraints/mvr_common.sdc

# $(call handoff,view,log name,settings)
handoff = mkdir -p $(handoff_dir) $(handoff_logs) && cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_DB=$(final)/mvr.odb HANDOFF_DIR=$(handoff_dir) HANDOFF_VT="$(handoff_vt)" HANDOFF_VIEW=$(1) $(3) \
  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/handoff.tcl > $(handoff_logs)/$(2).log 2>&1 \
  || { tail -20 $(handoff_logs)/$(2).log; exit 1; }

# layout, abstract and netlist
$(handoff_dir)/mvr.gds: $(final)/mvr.gds
	mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/mvr.lef: $(handoff_layout)
	$(call handoff,abstract,abstract)

$(handoff_dir)/mvr.v $(handoff_dir)/mvr_scan_chains.txt &: $(handoff_layout) $(project)/flow/scan_trace.tcl
	$(call handoff,netlist,netlist)

# free spare cells, checked against the list that placement made and the list of those an ECO took
handoff_spares_taken ?=
$(results)/spares.txt: $(results)/3_5_place_dp.odb ;
$(handoff_dir)/mvr_spares.csv: $(handoff_layout) $(results)/spares.txt $(handoff_spares_taken)
	$(call handoff,spares,spares,HANDOFF_SPARES_PLACED=$(results)/spares.txt HANDOFF_SPARES_TAKEN=$(handoff_spares_taken))

# parasitics, then the constraints and timing models that read them
# The extraction is the one that sign-off makes: OpenROAD's, from the DEF, with the kit's rules and the
# platform's cut resistances. The kit has one set of rules, so the slow and fast files are the same.
$(handoff_dir)/mvr_ss.spef $(handoff_dir)/mvr_ff.spef &: $(final)/mvr.def $(project)/scripts/extract.tcl
	mkdir -p $(handoff_dir) $(handoff_logs)
	cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(final)/mvr.def SPEF_OUT=$(handoff_dir)/mvr_ss.spef \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/extract.tcl > $(handoff_logs)/parasitics.log 2>&1 \
	  || { tail -20 $(handoff_logs)/parasitics.log; exit 1; }
	cp $(handoff_dir)/mvr_ss.spef $(handoff_dir)/mvr_ff.spef

$(handoff_dir)/mvr_func.sdc: $(handoff_dir)/mvr_ss.spef $(handoff_sdc)
	$(call handoff,constraints,constraints_func,HANDOFF_MODE=func)

$(handoff_dir)/mvr_shift.sdc: $(handoff_dir)/mvr_ss.spef $(handoff_sdc) $(project)/constraints/mvr_shift.sdc
	$(call handoff,constraints,constraints_shift,HANDOFF_MODE=shift)

$(handoff_dir)/mvr_ss.lib: $(handoff_dir)/mvr_ss.spef $(handoff_sdc)
	$(call handoff,model,model_ss,HANDOFF_CORNER=SS)

$(handoff_dir)/mvr_ff.lib: $(handoff_dir)/mvr_ff.spef $(handoff_sdc)
	$(call handoff,model,model_ff,HANDOFF_CORNER=FF)

# Each mode's SDC read back alone at each corner, with the netlist, the kit's Liberty and the SPEF. The
# target fails where it does not read cleanly or leaves an endpoint unconstrained.
# $(call readback,mode), for the corner in the stem
readback = mkdir -p $(handoff_logs) && rm -f $@ && cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_DIR=$(handoff_dir) HANDOFF_VT="$(handoff_vt)" READBACK_MODE=$(1) READBACK_CORNER=$* READBACK_SCRATCH=$(handoff_logs) \
  $(STA) -no_splash -exit flow/handoff_readback.tcl > $(handoff_logs)/readback_$(1)_$*.log 2>&1 \
  || { grep -A5 '^readback' $(handoff_logs)/readback_$(1)_$*.log || tail -5 $(handoff_logs)/readback_$(1)_$*.log; exit 1; }; \
  grep '^readback' $(handoff_logs)/readback_$(1)_$*.log > $@
readback_inputs := $(handoff_dir)/mvr.v $(handoff_dir)/mvr_ss.spef $(project)/flow/handoff_readback.tcl

$(handoff_logs)/readback_func_%.txt: $(handoff_dir)/mvr_func.sdc $(readback_inputs)
	$(call readback,func)

$(handoff_logs)/readback_shift_%.txt: $(handoff_dir)/mvr_shift.sdc $(readback_inputs)
	$(call readback,shift)

handoff_views := $(addprefix $(handoff_dir)/,mvr.gds mvr.lef mvr.v mvr_scan_chains.txt mvr_spares.csv mvr_ss.spef \
  mvr_ff.spef mvr_func.sdc mvr_shift.sdc mvr_ss.lib mvr_ff.lib)
handoff_readback := $(foreach mode,func shift,$(foreach corner,SS FF,$(handoff_logs)/readback_$(mode)_$(corner).txt))

$(handoff_dir)/README.txt: $(handoff_views) $(handoff_readback) $(project)/flow/handoff_readme.tcl $(project)/constraints/mvr_period.sdc
	cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(handoff_dir) HANDOFF_VT="$(handoff_vt)" \
	  HANDOFF_READBACK="$(handoff_readback)" tclsh flow/handoff_readme.tcl

flow-views flow-final: $(handoff_dir)/README.txt
