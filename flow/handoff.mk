# Hand-off views of the final layout, for flow/flow.mk.

handoff_dir := $(work)/views
handoff = cd $(project) && PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(final)/mvr.odb HANDOFF_DIR=$(handoff_dir) \
  HANDOFF_VT="$(patsubst %VT,%,$(CELL_VT))" HANDOFF_SPEF=$(handoff_dir)/mvr.spef HANDOFF_VIEW=$(1) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/handoff.tcl > $(handoff_dir)/handoff_$(1).log 2>&1 \
  || { tail -20 $(handoff_dir)/handoff_$(1).log; exit 1; }
$(handoff_dir)/mvr_ss.lib: $(final)/mvr.gds $(project)/flow/handoff.tcl
	mkdir -p $(handoff_dir)
	$(call handoff,abstract)
	$(call handoff,slow)
	$(call handoff,fast)
	cp $(final)/mvr.gds $(handoff_dir)/mvr.gds

