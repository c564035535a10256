# The tools behind the flow. Other make files name only the variables set here.

tools_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# place and route, in place of openroad in OpenROAD-flow-scripts
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | tail -1)
PNR_TCL := $(tools_dir)/pnr.tcl

# synthesis
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version)
SYNTH_SCRIPT := $(tools_dir)/synth.tcl
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_EFFORT ?= medium

# $(call synthesize,rtl files,sdc,out folder,flavours,threads), with the level's macros in SRAM_CELLS
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=mvr SYNTH_RTL="$(1)" SYNTH_SDC=$(2) SYNTH_OUT=$(3) \
  SYNTH_VT="$(4)" SYNTH_THREADS=$(5) SYNTH_MACROS="$(SRAM_CELLS)" \
  SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_RESETS="rst_n presetn" \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(3)/synth.log 2>&1

# equivalence of a layout netlist with the RTL
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)
EQUIV_WALL_S ?= 1500

# $(call equivalence,rtl files,netlist,synthesis folder,work folder,flavours,threads)
equivalence = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_MACROS="$(SRAM_CELLS)" $(tools_dir)/equivalence.sh "$(1)" $(2) $(3) $(4) "$(5)" $(6) $(EQUIV_WALL_S)

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)
