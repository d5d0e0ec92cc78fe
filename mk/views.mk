# HAND-OFF VIEWS
# make views writes what chip integration takes into $(VIEWS_DIR), from the final database of
# the flow, which it builds first when it is out of date. Nothing here is committed.
views_default_goal := $(.DEFAULT_GOAL)
PNR_DIR ?= build/pnr
VIEWS_DIR = build/views

# Another layout can be handed over by naming its folder and netlist, for which the flow has
# no rule. The view scripts read their layout from build/pnr, so such a make runs in a tree
# whose build/pnr is that layout.
VIEWS_PNR_DIR ?= $(PNR_DIR)
VIEWS_SYNTH_NETLIST ?= $(SYNTH_NETLIST)

VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift
VIEWS_SESSION = openroad -no_init -no_splash -threads 4 -exit
VIEWS_FUNC_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cdu_$(corner).lib)
VIEWS_SHIFT_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cdu_shift_$(corner).lib)
VIEWS_LIBS = $(VIEWS_FUNC_LIBS) $(VIEWS_SHIFT_LIBS)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cdu_$(corner).spef)
VIEWS_FUNC_SDCS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cdu_func_$(corner).sdc)
VIEWS_SHIFT_SDCS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cdu_shift_$(corner).sdc)
VIEWS_SDCS = $(VIEWS_FUNC_SDCS) $(VIEWS_SHIFT_SDCS)
VIEWS = $(VIEWS_DIR)/cdu.gds $(VIEWS_DIR)/cdu.lef $(VIEWS_DIR)/cdu.v $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views views-check views-check-bad views-check-gds views-check-macro views-check-netlist \
    views-check-parasitics pins pins-check-bad signoff-modes

views: $(VIEWS)
	@ls -l $(VIEWS)

# LAYOUT AND NETLIST
$(VIEWS_DIR)/cdu.gds: $(VIEWS_PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/cdu.lef $(VIEWS_DIR)/cdu.v &: $(VIEWS_PNR_DIR)/final.def flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(call layout_stage,flow/views.tcl,$(VIEWS_DIR)/views.log)

# PARASITICS
# Extracted in OpenROAD from the final DEF with the settings of the sign-off command, so that
# the files equal those that sign-off timed.
$(VIEWS_SPEFS) &: $(VIEWS_PNR_DIR)/final.def flow/views_spef.tcl flow/extraction.tcl
	@mkdir -p $(VIEWS_DIR)
	CORNERS="$(VIEWS_CORNERS)" VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_SESSION) flow/views_spef.tcl \
	  > $(VIEWS_DIR)/spef.log 2>&1 || { tail -5 $(VIEWS_DIR)/spef.log; false; }

# CONSTRAINTS
# Each mode and corner is written in a session with that corner alone, because the port delays
# count from the register nearest the mean clock arrival, which differs between the corners.
# The sessions run in OpenROAD from the final DEF, because the router's timer puts the mean
# arrival of scan_clk at SS 8.6 ps later, nearest a register file's clock pin, and its
# constraints then read scan_in hold 19 ps better than sign-off does.
VIEWS_SDC_INPUTS = constraints/common.sdc $(VIEWS_PNR_DIR)/final.def flow/views_sdc.tcl flow/views_libs.tcl flow/checks.tcl flow/tree_checks.tcl

# $(call write_sdc,MODE,CORNERS,FILE,LOG) writes one mode's constraints as read on the layout.
write_sdc = MODE=$(1) CORNERS="$(2)" SDC=$(3) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_SESSION) flow/views_sdc.tcl \
    > $(4) 2>&1 || { tail -5 $(4); false; }

$(VIEWS_FUNC_SDCS): $(VIEWS_DIR)/cdu_func_%.sdc: constraints/func.sdc $(VIEWS_DIR)/cdu_%.spef $(VIEWS_SDC_INPUTS)
	$(call write_sdc,func,$*,$@,$(VIEWS_DIR)/sdc_func_$*.log)

$(VIEWS_SHIFT_SDCS): $(VIEWS_DIR)/cdu_shift_%.sdc: constraints/shift.sdc $(VIEWS_DIR)/cdu_%.spef $(VIEWS_SDC_INPUTS)
	$(call write_sdc,shift,$*,$@,$(VIEWS_DIR)/sdc_shift_$*.log)

# TIMING MODELS
# The models are written from a copy of the hand-off constraints of their mode and corner
# without the driving cell of the inputs, which the model would otherwise count into every arc
# from a clock pin. Each mode and corner is written in a session of its own.
VIEWS_MODEL_SDC = $(VIEWS_DIR)/model_sdc
$(VIEWS_MODEL_SDC)/%.sdc: $(VIEWS_DIR)/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@
	! grep -l 'set_driving_cell' $@

$(VIEWS_FUNC_LIBS): $(VIEWS_DIR)/cdu_%.lib: $(VIEWS_DIR)/cdu_%.spef $(VIEWS_MODEL_SDC)/cdu_func_%.sdc $(VIEWS_PNR_DIR)/final.def flow/views_model.tcl flow/views_libs.tcl
	MODE=func CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call layout_stage,flow/views_model.tcl,$(VIEWS_DIR)/model_$*.log)

$(VIEWS_SHIFT_LIBS): $(VIEWS_DIR)/cdu_shift_%.lib: $(VIEWS_DIR)/cdu_%.spef $(VIEWS_MODEL_SDC)/cdu_shift_%.sdc $(VIEWS_PNR_DIR)/final.def flow/views_model.tcl flow/views_libs.tcl
	MODE=shift CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call layout_stage,flow/views_model.tcl,$(VIEWS_DIR)/model_shift_$*.log)

# READ-BACK CHECKS
# Each view is read back once: the layout against the abstract and the final DEF, the abstract
# and each timing model as a macro in an empty top, the netlist by proof against the RTL, and
# the parasitics with the netlist and the constraints of each mode and corner, whose worst
# slack must come within VIEWS_SLACK_TOLERANCE ps of sign-off's for that mode and corner.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_EQUIV_DIR = build/views_equiv
VIEWS_SLACK_TOLERANCE = 5
VIEWS_CHECK_SESSION = openroad -no_init -no_splash -threads 2 -exit
VIEWS_SIGNOFF_TABLE = runs/signoff-modes.csv
VIEWS_SIGNOFF_RECORD = runs/signoff.csv
VIEWS_SIGNOFF_NAME = cdu

# $(call check_macro,LEF,LIB_DIR,OUT_DIR,MODES) reads the abstract with each corner's model of
# each mode.
check_macro = for mode in $(4); do for corner in $(VIEWS_CORNERS); do \
    LEF=$(1) LIB_DIR=$(2) MODE=$$mode CORNER=$$corner DEF=$(VIEWS_PNR_DIR)/final.def OUT_DIR=$(3) \
      $(VIEWS_CHECK_SESSION) scripts/views_check_macro.tcl > $(3)/macro_$$mode-$$corner.log 2>&1 \
      || { grep -E '^(FAIL|VIEWS CHECK)' $(3)/macro_$$mode-$$corner.log || tail -5 $(3)/macro_$$mode-$$corner.log; exit 1; }; \
    grep -E '^VIEWS CHECK' $(3)/macro_$$mode-$$corner.log; \
  done; done

# $(call check_parasitics,SPEF_DIR,SDC_DIR,OUT_DIR,MODES,CORNERS) times each mode at each
# corner and compares the worst slacks with sign-off's figures for that mode and corner.
check_parasitics = rm -f $(3)/slack-*.txt; \
  for mode in $(4); do for corner in $(5); do \
    VIEWS_DIR=$(VIEWS_DIR) SPEF_DIR=$(1) SDC_DIR=$(2) MODE=$$mode CORNER=$$corner OUT_DIR=$(3) \
      $(VIEWS_CHECK_SESSION) scripts/views_check_parasitics.tcl > $(3)/parasitics_$$mode-$$corner.log 2>&1 \
      || { grep -E '^VIEWS CHECK' $(3)/parasitics_$$mode-$$corner.log || tail -5 $(3)/parasitics_$$mode-$$corner.log; exit 1; }; \
    grep '^measured' $(3)/parasitics_$$mode-$$corner.log; \
  done; done; \
  grep -E '^(name|$(VIEWS_SIGNOFF_NAME)),' $(VIEWS_SIGNOFF_RECORD) > $(3)/signoff-record.csv; \
  tclsh scripts/views_slack_compare.tcl $(3) $(VIEWS_SIGNOFF_TABLE) $(3)/signoff-record.csv $(VIEWS_SLACK_TOLERANCE)

views-check: views-check-gds views-check-macro views-check-netlist views-check-parasitics
	@echo "every view read back"

# The register files have no layout in the kit, so the layout holds them as empty cells.
VIEWS_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with KLayout's module))
VIEWS_BLACK_BOXES = fakeregfile_128x64 fakeregfile_64x64

# $(call check_gds,GDS,LOG) reads the layout back against the abstract and the final DEF.
check_gds = $(VIEWS_PYTHON) scripts/views_gds.py $(1) --def $(VIEWS_PNR_DIR)/final.def --lef $(VIEWS_DIR)/cdu.lef \
    --platform $(PLATFORM_DIR) $(foreach master,$(VIEWS_BLACK_BOXES),--black-box $(master)) > $(2) 2>&1

views-check-gds: $(VIEWS_DIR)/cdu.gds $(VIEWS_DIR)/cdu.lef $(VIEWS_PNR_DIR)/final.def
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call check_gds,$(VIEWS_DIR)/cdu.gds,$(VIEWS_CHECK_DIR)/gds.log) \
	  || { grep -E '^(FAIL|VIEWS CHECK)' $(VIEWS_CHECK_DIR)/gds.log || tail -5 $(VIEWS_CHECK_DIR)/gds.log; exit 1; }
	@grep -E '^VIEWS CHECK' $(VIEWS_CHECK_DIR)/gds.log

views-check-macro: $(VIEWS_DIR)/cdu.lef $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call check_macro,$(VIEWS_DIR)/cdu.lef,$(VIEWS_DIR),$(VIEWS_CHECK_DIR),$(VIEWS_MODES))

# The proof runs beside the synthesis folder, whose stages guide it.
views-check-netlist: $(VIEWS_DIR)/cdu.v $(VIEWS_SYNTH_NETLIST)
	$(MAKE) --no-print-directory global-equiv GLOBAL_NETLIST_SOURCE=$(VIEWS_DIR)/cdu.v \
	  GLOBAL_EQUIV_DIR=$(VIEWS_EQUIV_DIR)

views-check-parasitics: $(VIEWS_DIR)/cdu.v $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_SIGNOFF_TABLE)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call check_parasitics,$(VIEWS_DIR),$(VIEWS_DIR),$(VIEWS_CHECK_DIR),$(VIEWS_MODES),$(VIEWS_CORNERS))

# SIGN-OFF FIGURES OF EACH MODE AND CORNER
# runs/signoff-modes.csv is written from the report of the sign-off run that wrote
# runs/signoff.csv, and committed with it.
SIGNOFF_REPORT = build/signoff/cdu/report.json
signoff-modes:
	python3 scripts/signoff_modes.py $(SIGNOFF_REPORT) $(VIEWS_SIGNOFF_TABLE)

# DAMAGED VIEWS
# Each check gets a copy of its view with one planted fault and must refuse it: a pin label
# moved off its pin and the scan flop's layout taken out of the layout, a pin taken out of the
# abstract, the RX0 lanes of one functional model and one scan input of one shift model related
# to core_clk, the port buffer of irq turned into an inverter, the resistances of the
# parasitics read in kilohms, and the shift constraints at SS written as release 1.1's were, in
# the router with both corners loaded. The constraint writer must also refuse a final DEF in
# which the clock pin of one cfg_clk register is taken off its clock net.
VIEWS_BAD_DIR = $(VIEWS_DIR)/bad

# The writer reads the layout from build/pnr where it runs, so that case runs in a folder of
# links whose build/pnr holds the damaged DEF.
VIEWS_UNTIMED_DIR = $(VIEWS_BAD_DIR)/untimed

# $(call damage,SED,FROM,TO) writes a damaged copy and fails when the damage changed nothing.
damage = sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "$(1) changed nothing in $(2)"; exit 1; }

views-check-bad: $(VIEWS)
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)/gds $(VIEWS_BAD_DIR)/lef $(VIEWS_BAD_DIR)/lib $(VIEWS_BAD_DIR)/shift $(VIEWS_BAD_DIR)/parasitics \
	  $(VIEWS_BAD_DIR)/constraints
	@for case in label cell; do \
	  $(VIEWS_PYTHON) tests/cases/views_gds_$$case.py $(VIEWS_DIR)/cdu.gds $(VIEWS_BAD_DIR)/gds/$$case.gds || exit 1; \
	  ! $(call check_gds,$(VIEWS_BAD_DIR)/gds/$$case.gds,$(VIEWS_BAD_DIR)/gds/$$case.log) || exit 1; \
	done
	@grep -h '^FAIL .*labelled' $(VIEWS_BAD_DIR)/gds/label.log
	@grep -h '^FAIL .*standard cells with layout' $(VIEWS_BAD_DIR)/gds/cell.log
	@$(call damage,tests/cases/views_lef_pin.sed,$(VIEWS_DIR)/cdu.lef,$(VIEWS_BAD_DIR)/lef/cdu.lef)
	@! ( $(call check_macro,$(VIEWS_BAD_DIR)/lef/cdu.lef,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/lef,$(VIEWS_MODES)) )
	@grep -h '^FAIL' $(VIEWS_BAD_DIR)/lef/macro_*.log
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_DIR)/cdu_$$corner.lib $(VIEWS_BAD_DIR)/lib/; done
	@$(call damage,tests/cases/views_lib_relation.sed,$(VIEWS_DIR)/cdu_SS.lib,$(VIEWS_BAD_DIR)/lib/cdu_SS.lib)
	@! ( $(call check_macro,$(VIEWS_DIR)/cdu.lef,$(VIEWS_BAD_DIR)/lib,$(VIEWS_BAD_DIR)/lib,func) )
	@grep -h '^FAIL .*related' $(VIEWS_BAD_DIR)/lib/macro_func-SS.log
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_DIR)/cdu_shift_$$corner.lib $(VIEWS_BAD_DIR)/shift/; done
	@$(call damage,tests/cases/views_lib_shift_relation.sed,$(VIEWS_DIR)/cdu_shift_FF.lib,$(VIEWS_BAD_DIR)/shift/cdu_shift_FF.lib)
	@! ( $(call check_macro,$(VIEWS_DIR)/cdu.lef,$(VIEWS_BAD_DIR)/shift,$(VIEWS_BAD_DIR)/shift,shift) )
	@grep -h '^FAIL .*related' $(VIEWS_BAD_DIR)/shift/macro_shift-FF.log
	@$(call damage,tests/cases/views_netlist_irq.sed,$(VIEWS_DIR)/cdu.v,$(VIEWS_BAD_DIR)/cdu.v)
	$(MAKE) --no-print-directory global-equiv-differs GLOBAL_NETLIST_SOURCE=$(VIEWS_BAD_DIR)/cdu.v \
	  GLOBAL_EQUIV_DIR=$(VIEWS_EQUIV_DIR)_bad
	@$(call damage,tests/cases/views_spef_units.sed,$(VIEWS_DIR)/cdu_SS.spef,$(VIEWS_BAD_DIR)/parasitics/cdu_SS.spef)
	@! ( $(call check_parasitics,$(VIEWS_BAD_DIR)/parasitics,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/parasitics,func,SS) ) \
	  > $(VIEWS_BAD_DIR)/parasitics/check.log 2>&1
	@grep '^FAIL func SS setup' $(VIEWS_BAD_DIR)/parasitics/check.log
	@MODE=shift CORNERS="SS FF" SDC=$(VIEWS_BAD_DIR)/constraints/cdu_shift_SS.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $(call layout_stage,flow/views_sdc.tcl,$(VIEWS_BAD_DIR)/constraints/sdc.log) > /dev/null
	@! cmp -s $(VIEWS_DIR)/cdu_shift_SS.sdc $(VIEWS_BAD_DIR)/constraints/cdu_shift_SS.sdc \
	  || { echo "the router's shift constraints at SS equal the hand-off ones"; exit 1; }
	@! ( $(call check_parasitics,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/constraints,$(VIEWS_BAD_DIR)/constraints,shift,SS) ) \
	  > $(VIEWS_BAD_DIR)/constraints/check.log 2>&1
	@grep '^FAIL shift SS hold' $(VIEWS_BAD_DIR)/constraints/check.log
	@mkdir -p $(VIEWS_UNTIMED_DIR)/build/pnr
	@ln -s $(CURDIR)/flow $(CURDIR)/tools $(CURDIR)/constraints $(abspath $(VIEWS_DIR))/cdu_SS.spef $(VIEWS_UNTIMED_DIR)/
	@$(call damage,tests/cases/views_def_unclocked.sed,$(VIEWS_PNR_DIR)/final.def,$(VIEWS_UNTIMED_DIR)/build/pnr/final.def)
	@! ( cd $(VIEWS_UNTIMED_DIR) && MODE=func CORNERS=SS SDC=cdu_func_SS.sdc VIEWS_DIR=. \
	  $(VIEWS_SESSION) flow/views_sdc.tcl > sdc.log 2>&1 ) || { echo "the writer passed an unclocked register"; exit 1; }
	@grep -o '^FLOW FAIL: constraints leave [0-9]* endpoints or registers untimed: u_regs\.source_id\[0\]\$$_DFFE_PP_/CLK' \
	  $(VIEWS_UNTIMED_DIR)/sdc.log
	@test ! -e $(VIEWS_UNTIMED_DIR)/cdu_func_SS.sdc
	@echo "every read-back check refused its damaged view"

# PIN LIST
# doc/pins.rst is written from the final DEF, and a DEF with a pin out of the specified order
# must be refused.
pins: $(PNR_DIR)/final.def
	python3 scripts/pin_list.py $< doc/pins.rst

pins-check-bad: $(PNR_DIR)/final.def
	@mkdir -p $(VIEWS_BAD_DIR)
	@for case in pins_south_order pins_corner; do \
	  $(call damage,tests/cases/$$case.sed,$<,$(VIEWS_BAD_DIR)/$$case.def); \
	  ! python3 scripts/pin_list.py $(VIEWS_BAD_DIR)/$$case.def $(VIEWS_BAD_DIR)/$$case.rst \
	    > $(VIEWS_BAD_DIR)/$$case.log 2>&1 || exit 1; \
	  grep '^PIN ORDER FAIL' $(VIEWS_BAD_DIR)/$$case.log || exit 1; \
	  test ! -e $(VIEWS_BAD_DIR)/$$case.rst || exit 1; \
	done

.DEFAULT_GOAL := $(views_default_goal)
