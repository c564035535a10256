# Equivalence of the final layout's netlist with the RTL, for flow/flow.mk.

equivalence_final := $(work)/equivalence_final

# The check takes whatever final layout stands in $(final), as sign-off does, and never rebuilds it.
# Both steps are keyed on content, so a new database with the same netlist is not checked again.

# netlist without the scan outputs and physical-only cells
$(eval $(call key,netlist_final,flow/netlist_final.tcl $(final)/mvr.odb))
$(equivalence_final)/mvr_noscan.v: $(keys)/netlist_final
	@test -f $(final)/mvr.odb || { echo "flow-equivalence-final: FAIL, no final layout in $(final)"; exit 1; }
	@mkdir -p $(equivalence_final)
	@cd $(project) && NETLIST_DB=$(final)/mvr.odb NETLIST_OUT=$@.new \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/netlist_final.tcl > $(equivalence_final)/netlist.log 2>&1 \
	  && test -s $@.new \
	  || { rm -f $@.new; echo "flow-equivalence-final: FAIL, no netlist written from $(final)/mvr.odb ($(equivalence_final)/netlist.log)"; exit 1; }
	@mv $@.new $@

# equivalence check in its own folder, passed only on a whole proof
$(eval $(call key,equivalence_final,$(RTL_FILES) tools/equivalence.sh $(equivalence_final)/mvr_noscan.v,synth))
$(keys)/equivalence_final: $(equivalence_final)/mvr_noscan.v
$(equivalence_final)/passed: $(keys)/equivalence_final
	@rm -f $@
	@echo "flow-equivalence-final: checking $(final) against the RTL"
	@$(call equivalence,$(RTL_FILES),$(equivalence_final)/mvr_noscan.v,$(synth_dir),$(equivalence_final)/check,$(patsubst %VT,%,$(CELL_VT)),$(FLOW_THREADS)) \
	  > $(equivalence_final)/check.log 2>&1; status=$$?; outcome=$$(tail -1 $(equivalence_final)/check.log); \
	  case "$$status:$$outcome" in \
	    "0:equivalence: PASS, "*) echo "$${outcome#equivalence: }" > $@.new ;; \
	    *) echo "flow-equivalence-final: FAIL, $${outcome#equivalence: FAIL, }"; exit 1 ;; \
	  esac
	@mv $@.new $@

.PHONY: flow-equivalence-final
flow-equivalence-final: $(equivalence_final)/passed
	@echo "flow-equivalence-final: $$(cat $<)"
