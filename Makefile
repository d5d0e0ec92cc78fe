# THREADS
# Every stage runs at one fixed thread count, because placement, repair and
# routing repeat exactly only at the same count. A command line may still
# set another for experiments, whose results then differ.
THREADS = 8
SYNTH_THREADS = $(THREADS)
LAYOUT_THREADS = $(THREADS)

PNR_DIR = build/pnr

include tools/tools.mk
-include mk/*.mk
NUM_BANKS ?=

# Each stage depends on a file of checksums of its inputs, which is rewritten
# only when a checksum changes, so a stage is redone on new content, not on a
# new date.
define checksums
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FLOW_COMMON = flow/settings.tcl flow/checks.tcl flow/load.tcl flow/lefs.tcl flow/timing.tcl constraints/func.sdc constraints/common.sdc
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/units.tcl flow/macros.tcl flow/pins.tcl flow/regions.tcl flow/power.tcl
SCAN_SCRIPTS = $(wildcard flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_chains.tcl)

.PHONY: all synth floorplan global place cts route eco eco-case eco-case-bad final gds shift-timing shift-endpoints shift-libs-bad report picture ci check check-floorplan check-floorplan-bad check-spares check-spares-bad spare-list early clean-pnr FORCE
all: place

# SYNTHESIS
$(SYNTH_DIR)/inputs.sum: $(SYNTH_INPUTS) FORCE
	$(checksums)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	$(SYNTHESIZE)

synth: $(SYNTH_NETLIST)

# FLOORPLAN
$(PNR_DIR)/floorplan.sum: $(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) FORCE
	$(checksums)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,$(PNR_DIR)/floorplan.log)

floorplan: $(PNR_DIR)/1_floorplan.odb

# GLOBAL PLACEMENT
$(PNR_DIR)/global.sum: $(PNR_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/global.tcl flow/macro_gates.tcl flow/spares.tcl flow/spare_plan.tcl $(SCAN_SCRIPTS) FORCE
	$(checksums)

$(PNR_DIR)/2_global.odb: $(PNR_DIR)/global.sum
	$(call layout_stage,flow/global.tcl,$(PNR_DIR)/global.log)

global: $(PNR_DIR)/2_global.odb

# PLACEMENT
$(PNR_DIR)/place.sum: $(PNR_DIR)/2_global.odb $(FLOW_COMMON) flow/place.tcl FORCE
	$(checksums)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/place.sum
	$(call layout_stage,flow/place.tcl,$(PNR_DIR)/place.log)

place: $(PNR_DIR)/4_place.odb

# CLOCK TREE
LATE_COMMON = $(FLOW_COMMON) flow/corners.tcl flow/views_libs.tcl flow/tree_checks.tcl scripts/timing_report.tcl $(wildcard tools/hold_repair.tcl)
$(PNR_DIR)/cts.sum: $(PNR_DIR)/4_place.odb $(LATE_COMMON) flow/cts.tcl flow/hold_trim.tcl flow/scan_reorder.tcl flow/scan_chains.tcl scripts/clock_report.tcl $(wildcard tools/clock_tree.tcl) FORCE
	$(checksums)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/cts.sum
	$(call layout_stage,flow/cts.tcl,$(PNR_DIR)/cts.log)

cts: $(PNR_DIR)/5_cts.odb

# ROUTING
$(PNR_DIR)/route.sum: $(PNR_DIR)/5_cts.odb $(LATE_COMMON) flow/route.tcl FORCE
	$(checksums)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/route.sum
	$(call layout_stage,flow/route.tcl,$(PNR_DIR)/route.log)

route: $(PNR_DIR)/6_route.odb

# ECO
# The routed layout is repaired where its extracted timing or electrical
# limits still miss, and routed again on the changed nets. A clean layout
# passes unchanged.
$(PNR_DIR)/eco.sum: $(PNR_DIR)/6_route.odb $(LATE_COMMON) flow/eco.tcl flow/extraction.tcl flow/extract_def.tcl FORCE
	$(checksums)

$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/eco.sum
	$(call layout_stage,flow/eco.tcl,$(PNR_DIR)/eco.log)
	head -3 $(PNR_DIR)/eco.rpt

eco: $(PNR_DIR)/7_eco.odb

# A copy of the routed layout with a slowed setup path and two hold paths
# without their hold buffers must come back repaired and routed clean.
ECO_CASE_DIR = $(PNR_DIR)/eco_case
eco-case: $(PNR_DIR)/6_route.odb flow/eco.tcl flow/extraction.tcl tests/cases/eco_slowed.tcl
	rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	ECO_DIR=$(ECO_CASE_DIR) $(call layout_stage,tests/cases/eco_slowed.tcl,$(ECO_CASE_DIR)/slowed.log)
	ECO_DIR=$(ECO_CASE_DIR) $(call layout_stage,flow/eco.tcl,$(ECO_CASE_DIR)/eco.log)
	grep -E '^(before|after|cells|nets|router):' $(ECO_CASE_DIR)/eco.rpt
	grep -q '^after: setup misses 0, hold misses 0, slew 0, capacitance 0, fanout 0$$' $(ECO_CASE_DIR)/eco.rpt

# The same copy with every signal layer blocked round one of the repaired
# flops must be refused for the markers that the routing leaves.
ECO_BAD_DIR = $(PNR_DIR)/eco_bad
eco-case-bad: $(PNR_DIR)/6_route.odb flow/eco.tcl tests/cases/eco_slowed.tcl tests/cases/eco_blocked.tcl
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	ECO_DIR=$(ECO_BAD_DIR) $(call layout_stage,tests/cases/eco_slowed.tcl,$(ECO_BAD_DIR)/slowed.log)
	ECO_DIR=$(ECO_BAD_DIR) $(call layout_stage,tests/cases/eco_blocked.tcl,$(ECO_BAD_DIR)/blocked.log)
	! ECO_DIR=$(ECO_BAD_DIR) $(call layout_stage,flow/eco.tcl,$(ECO_BAD_DIR)/eco.log) > /dev/null
	grep -E '^refused: the layout has [0-9]+ router markers' $(ECO_BAD_DIR)/eco.rpt
	test ! -f $(ECO_BAD_DIR)/7_eco.odb

# FILL AND FINAL DATABASE
$(PNR_DIR)/final.sum: $(PNR_DIR)/7_eco.odb $(LATE_COMMON) flow/finish.tcl flow/extraction.tcl flow/extract_def.tcl scripts/clock_report.tcl FORCE
	$(checksums)

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sum
	$(call layout_stage,flow/finish.tcl,$(PNR_DIR)/finish.log)

final: $(PNR_DIR)/final.def

# SHIFT-MODE TIMING
# The final layout in shift mode, on the parasitics that the final stage extracted.
$(PNR_DIR)/final_shift_timing.rpt: $(PNR_DIR)/final.def scripts/mode_report.tcl flow/corners.tcl flow/views_libs.tcl constraints/shift.sdc
	MODE=shift $(call layout_stage,scripts/mode_report.tcl,$(PNR_DIR)/shift_timing.log)

shift-timing: $(PNR_DIR)/final_shift_timing.rpt

# SHIFT-MODE ENDPOINTS
# The endpoint check of the later stages, in shift mode on a stage's DEF, must pass both in the
# router and in OpenROAD, whose timer writes the hand-off constraints. The bad case reads the
# kit's own sequential libraries, from a folder of links with a copy of flow/ that skips the
# corrected copies, and runs in OpenROAD, where scan_en then drops the clock gates' rising arc.
# The check must refuse the flops and register files behind the gates. The router's timer keeps
# that arc and would pass the bad case.
SHIFT_CHECK_DEF ?= $(PNR_DIR)/5_cts.def
SHIFT_CHECK_DIR = $(PNR_DIR)/shift_check
SHIFT_BAD_DIR = $(SHIFT_CHECK_DIR)/kit_libraries
SHIFT_SESSION = openroad -no_init -no_splash -threads 4 -exit
shift_check = DEF=$(abspath $(SHIFT_CHECK_DEF)) $(SHIFT_SESSION) flow/shift_endpoints.tcl > $(1) 2>&1

shift-endpoints:
	@test -f $(SHIFT_CHECK_DEF) || { echo "missing $(SHIFT_CHECK_DEF): build it first"; false; }
	@mkdir -p $(SHIFT_CHECK_DIR)
	@DEF=$(SHIFT_CHECK_DEF) $(call layout_stage,flow/shift_endpoints.tcl,$(SHIFT_CHECK_DIR)/router.log) > /dev/null \
	  || { grep 'FLOW FAIL' $(SHIFT_CHECK_DIR)/router.log || tail -5 $(SHIFT_CHECK_DIR)/router.log; false; }
	@$(call shift_check,$(SHIFT_CHECK_DIR)/openroad.log) \
	  || { grep 'FLOW FAIL' $(SHIFT_CHECK_DIR)/openroad.log || tail -5 $(SHIFT_CHECK_DIR)/openroad.log; false; }
	grep -H 'in shift mode' $(SHIFT_CHECK_DIR)/router.log $(SHIFT_CHECK_DIR)/openroad.log

shift-libs-bad: tests/cases/shift_libs_kit.sed
	@test -f $(SHIFT_CHECK_DEF) || { echo "missing $(SHIFT_CHECK_DEF): build it first"; false; }
	@rm -rf $(SHIFT_BAD_DIR)
	@mkdir -p $(SHIFT_BAD_DIR)/build
	@cp -r flow $(SHIFT_BAD_DIR)/
	@ln -s $(CURDIR)/tools $(CURDIR)/constraints $(SHIFT_BAD_DIR)/
	@sed -f tests/cases/shift_libs_kit.sed flow/views_libs.tcl > $(SHIFT_BAD_DIR)/flow/views_libs.tcl
	@! cmp -s flow/views_libs.tcl $(SHIFT_BAD_DIR)/flow/views_libs.tcl || { echo "the damage changed nothing"; exit 1; }
	@! ( cd $(SHIFT_BAD_DIR) && $(call shift_check,check.log) ) || { echo "the check passed the kit's libraries"; exit 1; }
	@test ! -e $(SHIFT_BAD_DIR)/build/liberty || { echo "the bad case read corrected libraries"; exit 1; }
	grep -E '^clock pins with one clock edge in shift mode: ' $(SHIFT_BAD_DIR)/check.log
	grep -o -E '^FLOW FAIL: [0-9]+ clock pins see one clock edge in shift mode' $(SHIFT_BAD_DIR)/check.log
	@grep -q -E 'fakeregfile_[0-9x]+/rclk' $(SHIFT_BAD_DIR)/check.log && grep -q -E 'fakeregfile_[0-9x]+/wclk' $(SHIFT_BAD_DIR)/check.log \
	  && grep -q -E ' SDFH[^ ]*/CLK' $(SHIFT_BAD_DIR)/check.log || { echo "the check missed the flops or register files behind the gates"; exit 1; }

# GDS
# The register files have no layout in the kit and are streamed as empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -rd empty='fakeregfile_.*' -r flow/merge_gds.py > $(PNR_DIR)/gds.log 2>&1 || { tail -5 $(PNR_DIR)/gds.log; false; }
	tail -2 $(PNR_DIR)/gds.log

gds: $(PNR_DIR)/final.gds

# REPORTS
$(PNR_DIR)/place_timing.rpt: $(PNR_DIR)/4_place.odb flow/report.tcl
	$(call layout_stage,flow/report.tcl,$(PNR_DIR)/report.log)

report: $(PNR_DIR)/place_timing.rpt

# Pictures of the final layout, of its clock nets and of its spare groups, for the
# records in runs/.
picture: $(PNR_DIR)/final.def scripts/picture.tcl
	DEF=$(PNR_DIR)/final.def PNG=runs/cdu-routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
	VIEW=clock DEF=$(PNR_DIR)/final.def PNG=runs/cdu-clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl
	$(MAKE) --no-print-directory spare-list
	$(VIEWS_PYTHON) scripts/spare_picture.py $(PNR_DIR)/final.def runs/spares-final.csv runs/cdu-spares.png $(PLATFORM_DIR)/lef

# CHECKS
# The floorplan check runs on the floorplan for utilization and on the placed
# design for chains. The bad case turns one bank to R180 and must be refused.
check-floorplan: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/2_global.odb
	STAGE=floorplan DEF=$(PNR_DIR)/1_floorplan.def openroad -no_splash -exit scripts/check_floorplan.tcl
	STAGE=global DEF=$(PNR_DIR)/2_global.def openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(PNR_DIR)/2_global.odb
	sed -f tests/cases/floorplan_bad.sed $(PNR_DIR)/2_global.def > $(PNR_DIR)/floorplan_bad.def
	! cmp -s $(PNR_DIR)/2_global.def $(PNR_DIR)/floorplan_bad.def
	! STAGE=global DEF=$(PNR_DIR)/floorplan_bad.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/floorplan_bad.log 2>&1
	grep 'CHECK FAIL' $(PNR_DIR)/floorplan_bad.log

# The spares are checked again on the final layout (on the first placement in
# continuous integration), where the check must also refuse a copy without the
# RX1 strip's groups and one with a floating spare input.
SPARES_STAGE ?= final
SPARES_DEF ?= $(PNR_DIR)/final.def
SPARES_BAD_CASES = spares_region_removed spares_input_floating
spares_region_removed_says = spare groups in the rx1 region|from the nearest spare group
spares_input_floating_says = spare inputs not tied
check-spares:
	test -f $(SPARES_DEF) || { echo "missing $(SPARES_DEF): build it first"; false; }
	STAGE=$(SPARES_STAGE) DEF=$(SPARES_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

check-spares-bad:
	test -f $(SPARES_DEF) || { echo "missing $(SPARES_DEF): build it first"; false; }
	@for case in $(SPARES_BAD_CASES); do \
	  DEF=$(SPARES_DEF) BAD_DEF=$(PNR_DIR)/$$case.def openroad -no_splash -exit tests/cases/$$case.tcl \
	    > $(PNR_DIR)/$$case.log 2>&1 || { echo "$$case: the bad copy was not written"; exit 1; }; \
	  if STAGE=$(SPARES_STAGE) DEF=$(PNR_DIR)/$$case.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/$$case.check.log 2>&1; then echo "$$case: passed the check"; exit 1; fi; \
	  grep 'CHECK FAIL' $(PNR_DIR)/$$case.check.log; \
	done; \
	grep -q -E '$(spares_region_removed_says)' $(PNR_DIR)/spares_region_removed.check.log && \
	grep -q -E '$(spares_input_floating_says)' $(PNR_DIR)/spares_input_floating.check.log

# The table of spare groups for metal-only fixes, in runs/.
spare-list: $(PNR_DIR)/final.def scripts/spare_list.tcl
	DEF=$(PNR_DIR)/final.def CSV=runs/spares-final.csv openroad -no_splash -exit scripts/spare_list.tcl

early: $(PNR_DIR)/2_global.odb
	signoff run signoff/cdu.toml --early $(PNR_DIR)/2_global.def

# make check, the test command of continuous integration, is in mk/check.mk.

clean-pnr:
	rm -f $(PNR_DIR)/*.sum $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/final.gds
