# Equivalence of the final layout's netlist with the RTL, for flow/flow.mk.

.PHONY: flow-equivalence-final
flow-equivalence-final:
	@echo "flow-equivalence-final: not written yet"; exit 1
