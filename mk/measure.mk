# MEASUREMENTS
# The router refuses to extract a routed layout that still has shorts unless
# it gets an option of its own, so these sessions run in OpenROAD, which also
# times the sign-off run. They read the flow's DEF files and never build them.
MEASURE_DIR = build/measure
MEASURE_DEF ?= $(PNR_DIR)/final.def
MEASURE_FLOORPLAN ?= $(PNR_DIR)/1_floorplan.def
MEASURE_CORNERS = SS FF
MEASURE_SESSION = openroad -no_init -no_splash -threads 2 -exit

# $(call measure,SCRIPT,LOG,SETTINGS) runs one session and shows what it
# measured, or the end of its log when it stopped before that.
measure = $(3) OUT_DIR=$(MEASURE_DIR) $(MEASURE_SESSION) $(1) > $(2) 2>&1; \
  result=$$?; \
  if grep -q '^measuring ' $(2); then sed -n '/^measuring /,$$p' $(2); else tail -5 $(2); fi; \
  test $$result -eq 0

define require_database
@test -f $(1) || { echo "$(1) is missing: run the flow first, since these targets never build it"; exit 1; }
endef

measure_default_goal := $(.DEFAULT_GOAL)

.PHONY: lanes clocks targets gate-enables measure-bad

# The table in runs/ is written even when a lane misses its budget, and the
# target then fails.
lanes:
	$(call require_database,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/lanes-*.csv* $(MEASURE_DIR)/lanes-*.source
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(call measure,scripts/lane_table.tcl,$(MEASURE_DIR)/lanes-$$corner.log,CORNER=$$corner DEF=$(MEASURE_DEF)) || status=1; \
	  $(call measure,scripts/lane_table.tcl,$(MEASURE_DIR)/lanes-shift-$$corner.log,MODE=shift CORNER=$$corner DEF=$(MEASURE_DEF)) || status=1; \
	done; \
	tclsh scripts/lane_merge.tcl $(MEASURE_DIR) $(MEASURE_DEF) runs || status=1; \
	exit $$status

clocks:
	$(call require_database,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(call measure,scripts/clock_targets.tcl,$(MEASURE_DIR)/clocks-$$corner.log,CORNER=$$corner DEF=$(MEASURE_DEF)) || status=1; \
	done; \
	exit $$status

targets:
	$(call require_database,$(MEASURE_FLOORPLAN))
	$(call require_database,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	$(call measure,scripts/design_targets.tcl,$(MEASURE_DIR)/floorplan.log,STAGE=floorplan DEF=$(MEASURE_FLOORPLAN)) || status=1; \
	$(call measure,scripts/design_targets.tcl,$(MEASURE_DIR)/cells.log,STAGE=placed DEF=$(MEASURE_DEF)) || status=1; \
	exit $$status

# REGISTER FILE CLOCK GATE ENABLES
# Setup at each macro clock gate's enable at SS, beside the macro input that
# takes the same enable. Before the clock tree the gate's own delay to the
# macro pin must stay on top (GATE_ALLOWANCE_PS).
GATE_ALLOWANCE_PS ?= 0
gate-enables:
	$(call require_database,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_DIR)
	@$(call measure,scripts/gate_enables.tcl,$(MEASURE_DIR)/gate_enables-SS.log,CORNER=SS DEF=$(MEASURE_DEF) GATE_ALLOWANCE_PS=$(GATE_ALLOWANCE_PS))

# BAD INPUTS
# Every measurement must fail against limits that no layout meets, and the
# lane table must refuse a layout in which one lane lost a capture flop.
MEASURE_BAD_DIR = $(MEASURE_DIR)/bad
measure_refused = ! ( $(1) $(MEASURE_SESSION) $(2) > $(3) 2>&1 ) && grep -E '$(4)' $(3)
MEASURE_TIGHT = LIMITS=tests/cases/targets_tight.tcl OUT_DIR=$(MEASURE_DIR)

measure-bad:
	$(call require_database,$(MEASURE_FLOORPLAN))
	$(call require_database,$(MEASURE_DEF))
	@mkdir -p $(MEASURE_BAD_DIR)
	@for corner in $(MEASURE_CORNERS); do \
	  $(call measure_refused,$(MEASURE_TIGHT) CORNER=$$corner DEF=$(MEASURE_DEF),scripts/lane_table.tcl,$(MEASURE_BAD_DIR)/lanes-$$corner.log,^FAIL) || exit 1; \
	  $(call measure_refused,$(MEASURE_TIGHT) MODE=shift CORNER=$$corner DEF=$(MEASURE_DEF),scripts/lane_table.tcl,$(MEASURE_BAD_DIR)/lanes-shift-$$corner.log,^FAIL) || exit 1; \
	done
	@! LIMITS=tests/cases/targets_tight.tcl tclsh scripts/lane_merge.tcl $(MEASURE_DIR) $(MEASURE_DEF) $(MEASURE_BAD_DIR) \
	  > $(MEASURE_BAD_DIR)/merge.log 2>&1 && grep '^FAIL' $(MEASURE_BAD_DIR)/merge.log
	@$(call measure_refused,$(MEASURE_TIGHT) CORNER=SS DEF=$(MEASURE_DEF),scripts/clock_targets.tcl,$(MEASURE_BAD_DIR)/clocks.log,^FAIL)
	@$(call measure_refused,$(MEASURE_TIGHT) STAGE=floorplan DEF=$(MEASURE_FLOORPLAN),scripts/design_targets.tcl,$(MEASURE_BAD_DIR)/floorplan.log,^FAIL)
	@$(call measure_refused,$(MEASURE_TIGHT) STAGE=placed DEF=$(MEASURE_DEF),scripts/design_targets.tcl,$(MEASURE_BAD_DIR)/cells.log,^FAIL)
	@sed -f tests/cases/lane_unhooked.sed $(MEASURE_DEF) > $(MEASURE_BAD_DIR)/unhooked.def
	@! cmp -s $(MEASURE_DEF) $(MEASURE_BAD_DIR)/unhooked.def || { echo "tests/cases/lane_unhooked.sed changed nothing"; exit 1; }
	@$(call measure_refused,OUT_DIR=$(MEASURE_BAD_DIR) CORNER=SS DEF=$(MEASURE_BAD_DIR)/unhooked.def,scripts/lane_table.tcl,$(MEASURE_BAD_DIR)/lanes-unhooked.log,FLOW FAIL)
	@$(call measure_refused,OUT_DIR=$(MEASURE_BAD_DIR) CORNER=SS DEF=$(MEASURE_DEF) GATE_ALLOWANCE_PS=1000,scripts/gate_enables.tcl,$(MEASURE_BAD_DIR)/gate_enables.log,^FAIL)
	@echo "every measurement refused its bad input"

.DEFAULT_GOAL := $(measure_default_goal)
