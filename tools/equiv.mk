# PLACED NETLIST EQUIVALENCE
# The chains' order is the layout's own, so scan_out is taken off the reference and off a copy
# of the netlist. The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder above $(GLOBAL_EQUIV_DIR).
equiv_default_goal := $(.DEFAULT_GOAL)
GLOBAL_DB ?= build/pnr/2_global.odb
GLOBAL_EQUIV_DIR ?= build/global_equiv
GLOBAL_EQUIV_HERE = $(notdir $(GLOBAL_EQUIV_DIR))
GLOBAL_EQUIV_HINTS ?= $(SYNTH_DIR)/stages $(SYNTH_NETLIST)
GLOBAL_EQUIV_BUDGET ?= 1200
GLOBAL_EQUIV_THREADS ?= 4

# LIBRARIES
# The same views as synthesis. The layout adds scan flops and lockup latches, which are in
# the sequential view, and buffers of the LVT flavour.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach flavour,LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
      $(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
    $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
equiv_space := $(subst ,, )
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach file,$(1),'$(file)')))

# REFERENCE
# Written from the RTL as it stands, the same text that the flow was built from in CI.
GLOBAL_REFERENCE = $(GLOBAL_EQUIV_DIR)/reference.v
write_global_reference = gatesyn ref --top cdu $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    $(if $(NUM_BANKS),-G NUM_BANKS=$(NUM_BANKS)) --findings $(GLOBAL_EQUIV_DIR)/findings.txt \
    -o $(GLOBAL_REFERENCE) $(sort $(wildcard rtl/*.v)) > $(GLOBAL_EQUIV_DIR)/reference.log 2>&1

# NETLIST
# The router writes the netlist without taps and fill. The copy turns scan_out into a wire,
# which leaves its gates unread. A netlist file given as GLOBAL_NETLIST_SOURCE, such as the
# hand-off netlist, is proved as it stands in place of one written from the database.
GLOBAL_NETLIST_SOURCE ?=
GLOBAL_NETLIST_FULL = $(GLOBAL_EQUIV_DIR)/cdu_global_scan.v
GLOBAL_NETLIST = $(GLOBAL_EQUIV_DIR)/cdu_global.v
write_global_netlist = $(if $(GLOBAL_NETLIST_SOURCE),cp $(GLOBAL_NETLIST_SOURCE) $(GLOBAL_NETLIST_FULL), \
    SCAN_DB=$(GLOBAL_DB) SCAN_NETLIST=$(GLOBAL_NETLIST_FULL) \
    $(call layout_stage,tests/scan/write_netlist.tcl,$(GLOBAL_EQUIV_DIR)/write_netlist.log) > /dev/null)
# A command given as GLOBAL_NETLIST_EDIT runs on the proof's copy of the netlist, with the
# copy's path as its last argument, before the scan outputs are taken off.
GLOBAL_NETLIST_EDIT ?=
drop_scan_out = perl -0pe 's/^(module\s+cdu\s*\([^;]*?)\bscan_out\s*,\s*/$$1/m or s/^(module\s+cdu\s*\([^;]*?),\s*scan_out\b/$$1/m; \
    s/^(\s*)output(\s*\[31:0\]\s*)scan_out;/$$1wire$$2scan_out;/m' $(1) > $(2)
scan_out_is_port = perl -0ne 'exit(/^module\s+cdu\s*\([^;]*\bscan_out\b/m || /^\s*output\b[^;]*\bscan_out;/m ? 0 : 1)' $(1)

# JOB
# Registers may pair by behaviour, since the layout resizes and buffers but moves no register.
# The synthesis stages guide the search, and without them it ends with no answer. Glitches on
# clocks and resets are not looked for.
define global_equiv_job
input_paths:
  - ['$(GLOBAL_EQUIV_HERE)/reference.v', '$(GLOBAL_EQUIV_HERE)/reference.v.boxes']
  - ['$(GLOBAL_EQUIV_HERE)/$(notdir $(GLOBAL_NETLIST))', '$(GLOBAL_EQUIV_HERE)/reference.v.boxes']
verilog_design1_top: 'cdu'
verilog_design2_top: 'cdu'
liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, cfg_clk, rx0_clk, rx1_clk, scan_clk]
control_rule: off
constants: {test_mode: 0, scan_en: 0}
hints: [$(call equiv_list,$(patsubst $(dir $(GLOBAL_EQUIV_DIR))%,%,$(GLOBAL_EQUIV_HINTS)))]
budget_wall_s: $(GLOBAL_EQUIV_BUDGET)
threads: $(GLOBAL_EQUIV_THREADS)
report_json: '$(GLOBAL_EQUIV_HERE)/equiv.json'
endef
export global_equiv_job

prove_global = (cd $$(realpath $(dir $(GLOBAL_EQUIV_DIR))) && eqcheck --config $(GLOBAL_EQUIV_HERE)/$(1) \
    > $(GLOBAL_EQUIV_HERE)/$(2) 2>&1)

define global_equiv_inputs
rm -rf $(GLOBAL_EQUIV_DIR)
mkdir -p $(GLOBAL_EQUIV_DIR)
$(write_global_netlist)
$(if $(GLOBAL_NETLIST_EDIT),$(GLOBAL_NETLIST_EDIT) $(GLOBAL_NETLIST_FULL))
$(call drop_scan_out,$(GLOBAL_NETLIST_FULL),$(GLOBAL_NETLIST))
! $(call scan_out_is_port,$(GLOBAL_NETLIST)) || { echo "scan_out is still a port of $(GLOBAL_NETLIST)"; false; }
$(write_global_reference) || { tail -5 $(GLOBAL_EQUIV_DIR)/reference.log; false; }
printf '%s\n' "$$global_equiv_job" > $(GLOBAL_EQUIV_DIR)/equiv.yaml
endef

.PHONY: global-equiv global-equiv-broken global-equiv-differs

global-equiv: $(or $(GLOBAL_NETLIST_SOURCE),$(GLOBAL_DB))
	$(global_equiv_inputs)
	$(call prove_global,equiv.yaml,equiv.log) || { tail -5 $(GLOBAL_EQUIV_DIR)/equiv.log; false; }
	grep Verdict $(GLOBAL_EQUIV_DIR)/equiv.log

# A netlist with a planted fault must be shown to differ (exit 1, with a trace), not merely
# left without an answer.
global-equiv-differs: $(or $(GLOBAL_NETLIST_SOURCE),$(GLOBAL_DB))
	$(global_equiv_inputs)
	status=0; $(call prove_global,equiv.yaml,equiv.log) || status=$$?; \
	  grep Verdict $(GLOBAL_EQUIV_DIR)/equiv.log; test $$status -eq 1

# One cell of the netlist turns from AND to OR, and the proof must then fail. Without hints
# that match, the checker gives up rather than showing a trace, so its budget is cut and any
# verdict but EQUIVALENT counts as caught.
global-equiv-broken: global-equiv
	sed '0,/AND2x2_ASAP7_75t_[A-Z]*/s//OR2x2_ASAP7_75t_L/' $(GLOBAL_NETLIST) > $(GLOBAL_EQUIV_DIR)/broken.v
	! cmp -s $(GLOBAL_NETLIST) $(GLOBAL_EQUIV_DIR)/broken.v
	sed -e 's/$(notdir $(GLOBAL_NETLIST))/broken.v/' -e 's/equiv.json/broken.json/' \
	  -e 's/^budget_wall_s:.*/budget_wall_s: 300/' $(GLOBAL_EQUIV_DIR)/equiv.yaml > $(GLOBAL_EQUIV_DIR)/broken.yaml
	! $(call prove_global,broken.yaml,broken.log)
	grep Verdict $(GLOBAL_EQUIV_DIR)/broken.log

.DEFAULT_GOAL := $(equiv_default_goal)
