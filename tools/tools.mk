# SYNTHESIS
# $(SYNTHESIZE) writes the flat netlist $(SYNTH_NETLIST), with its stages and reference for
# equivalence, and the reports beside it. $(SYNTHESIZE_UNITS) writes unit_area.txt there.
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/cdu.v
SYNTH_THREADS ?= 8
SYNTH_RTL_DIR ?= rtl
SYNTH_INPUTS = $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v)) constraints/func.sdc constraints/common.sdc \
    tools/synth.tcl tools/synth_setup.tcl
SYNTH_COPY = rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(SYNTH_RTL_DIR)/*.v $(SYNTH_DIR)/rtl/
SYNTHESIZE = $(SYNTH_COPY) && gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(NUM_BANKS) \
    > $(SYNTH_DIR)/synth.log 2>&1
SYNTHESIZE_UNITS = mkdir -p $(SYNTH_DIR) && gatesyn tools/synth_units.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(NUM_BANKS) \
    > $(SYNTH_DIR)/units.log 2>&1

# $(PROVE_SYNTHESIS) proves the netlist equal to the RTL with the job that synthesis writes.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder above $(SYNTH_DIR).
SYNTH_REAL_DIR = $(realpath $(SYNTH_DIR))
PROVE_SYNTHESIS = cd $(dir $(SYNTH_REAL_DIR)) && eqcheck --config $(notdir $(SYNTH_REAL_DIR))/equiv.yaml \
    > $(SYNTH_REAL_DIR)/equiv.log 2>&1

# The including Makefile keeps its own default goal.
tools_default_goal := $(.DEFAULT_GOAL)

.PHONY: synth-units synth-equiv
synth-units: $(SYNTH_NETLIST)
	$(SYNTHESIZE_UNITS)

synth-equiv: $(SYNTH_NETLIST)
	$(PROVE_SYNTHESIS) || { tail -3 $(SYNTH_REAL_DIR)/equiv.log; false; }
	grep Verdict $(SYNTH_REAL_DIR)/equiv.log

.DEFAULT_GOAL := $(tools_default_goal)

# LAYOUT
# $(call layout_stage,SCRIPT,LOG) runs one Tcl stage script of flow/ in the router and fails
# when the script does.
LAYOUT_THREADS ?= 6
LAYOUT = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
layout_stage = $(LAYOUT) -log $(2) $(1)

# SIMULATION
# $(SIMULATE) -f LIST --top TOP compiles and runs in four states; $(VERILATE) takes Verilator's
# options for two-state runs.
SIMULATE = poppy sim
VERILATE = poppy verilate

# EQUIVALENCE
# $(call equivalence,JOB) proves the two designs that the job file names.
equivalence = eqcheck --config $(1)

-include tools/scan.mk
-include tools/equiv.mk
