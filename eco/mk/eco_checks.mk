# REVISION 2: OWN CHECKS
# The checks of release 1.2 on the revision 2 layout, with the patched copy's tests and scripts.
# The simulations run the rules of tools/ in the copy, so that they read its RTL, models and
# tests, and every path handed to them is absolute. The layout is read as it stands and never
# built here.
ECO_CHECKS_DIR = $(abspath $(ECO_DIR))/checks
ECO_DEF = $(ECO_PNR_DIR)/final.def
ECO_ODB = $(abspath $(ECO_PNR_DIR))/final.odb
ECO_CHAIN_REPORT = $(abspath $(ECO_PNR_DIR))/scan_chains.rpt
ECO_SPARES_USED = $(abspath $(ECO_PNR_DIR))/spares_used.csv
ECO_IN_COPY = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/tools.mk -I $(CURDIR)
eco_need = test -f $(1) || { echo "missing $(1): run make eco-layout first"; false; }
eco_checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: eco-own-checks eco-scan-sim eco-scan-sim-broken eco-reset-sim eco-reset-sim-broken \
    eco-lanes eco-clocks eco-clocks-bad eco-targets eco-check-spares eco-check-spares-bad

# SCAN SHIFT
# The netlist is written from the revision's database and flushed through all 32 chains of its
# chain report. The broken copy cuts the chain that holds the spare flop. The chain table must
# also refuse the spare flop where its D skips the scan mux or the mux's functional side is not
# shut by scan_en.
ECO_SCAN_DIR = $(ECO_CHECKS_DIR)/scan
ECO_SCAN = $(ECO_IN_COPY) SCAN_DIR=$(ECO_SCAN_DIR) SCAN_DB=$(ECO_ODB) SCAN_CHAIN_REPORT=$(ECO_CHAIN_REPORT)
ECO_SCAN_BAD_CASES = eco_scan_mux_bypassed eco_scan_mux_open
eco_spare_chain = $$(awk '/^chain /{chain=$$2} /^ +flop spare_/{print chain; exit}' $(ECO_CHAIN_REPORT))

eco-scan-sim: eco-src
	@$(call eco_need,$(ECO_ODB))
	$(ECO_SCAN) scan-sim

eco-scan-sim-broken: eco-src
	@$(call eco_need,$(ECO_ODB))
	chain=$(eco_spare_chain); test -n "$$chain" || { echo "no spare flop in $(ECO_CHAIN_REPORT)"; false; }; \
	  $(ECO_SCAN) scan-sim-broken SCAN_BROKEN_CHAIN=$$chain
	@for case in $(ECO_SCAN_BAD_CASES); do \
	  sed -f $(ECO_SRC)/tests/cases/$$case.sed $(ECO_SCAN_DIR)/cdu_scan.v > $(ECO_SCAN_DIR)/$$case.v; \
	  ! cmp -s $(ECO_SCAN_DIR)/cdu_scan.v $(ECO_SCAN_DIR)/$$case.v || { echo "$$case changed nothing"; exit 1; }; \
	  if python3 $(ECO_SRC)/tests/scan/chain_table.py $(ECO_SCAN_DIR)/$$case.v $(ECO_CHAIN_REPORT) \
	    $(ECO_SCAN_DIR)/$$case.hex > $(ECO_SCAN_DIR)/$$case.log; then echo "$$case: passed the chain table"; exit 1; fi; \
	  grep -m1 'FAULT chain [0-9]*: spare flop' $(ECO_SCAN_DIR)/$$case.log || exit 1; \
	done

# FOUR-STATE RESET
# The patched RTL, then the netlist written from the revision's database. The broken copies are
# the release's, a TX divider that never settles, and one whose hold flop never settles.
ECO_RESET_DIR = $(ECO_CHECKS_DIR)/reset
ECO_RESET_NETLIST = $(ECO_RESET_DIR)/cdu_placed.v
ECO_RESET = $(ECO_IN_COPY) SCAN_DIR=$(ECO_RESET_DIR) RESET_DB=$(ECO_ODB) RESET_NETLIST=$(ECO_RESET_NETLIST)

eco-reset-sim: eco-src
	@$(call eco_need,$(ECO_ODB))
	$(ECO_RESET) reset-sim-rtl
	$(ECO_RESET) reset-netlist
	$(ECO_RESET) reset-sim-netlist

eco-reset-sim-broken: eco-src
	@$(call eco_need,$(ECO_ODB))
	$(ECO_RESET) reset-netlist
	$(ECO_RESET) reset-sim-broken
	sed -f $(ECO_SRC)/tests/cases/eco_hold_toggles.sed $(ECO_RESET_NETLIST) > $(ECO_RESET_DIR)/cdu_hold_broken.v
	! cmp -s $(ECO_RESET_NETLIST) $(ECO_RESET_DIR)/cdu_hold_broken.v
	! $(ECO_RESET) reset-sim-netlist SCAN_DIR=$(ECO_RESET_DIR)/hold RESET_NETLIST=$(ECO_RESET_DIR)/cdu_hold_broken.v \
	  > $(ECO_RESET_DIR)/hold.log 2>&1
	grep 'RESET FAIL' $(ECO_RESET_DIR)/hold/reset_netlist.log

# LANES, CLOCKS AND TARGETS
# The sessions of mk/measure.mk on the revision's layout. The lane table goes to
# runs/lanes-eco.csv, beside release 1.2's. The revision's sign-off parasitics are read when they
# are newer than its DEF, and otherwise the routed wires are extracted once. The floorplan of
# release 1.2 is the revision's own, since the change moves no cell. The clock check must fail
# when the used list names the group's other flop, which is on no clock.
ECO_MEASURE_DIR = $(ECO_DIR)/measure
ECO_SPEF_DIR = build/signoff/cdu_eco/parasitics
ECO_MEASURE_SETTINGS = DEF=$(ECO_DEF) SPEF_DIR=$(ECO_SPEF_DIR) SPARES_USED=$(ECO_SPARES_USED)
eco-lanes eco-clocks eco-clocks-bad eco-targets: MEASURE_DIR = $(ECO_MEASURE_DIR)

eco-lanes: eco-src
	$(call require_database,$(ECO_DEF))
	@mkdir -p $(ECO_MEASURE_DIR)
	@rm -f $(ECO_MEASURE_DIR)/lanes-*.csv* $(ECO_MEASURE_DIR)/lanes-*.source
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(call measure,scripts/lane_table.tcl,$(ECO_MEASURE_DIR)/lanes-$$corner.log,CORNER=$$corner $(ECO_MEASURE_SETTINGS)) || status=1; \
	  $(call measure,scripts/lane_table.tcl,$(ECO_MEASURE_DIR)/lanes-shift-$$corner.log,MODE=shift CORNER=$$corner $(ECO_MEASURE_SETTINGS)) || status=1; \
	done; \
	LANE_TABLE=eco LANE_TARGET=eco-lanes tclsh $(ECO_SRC)/scripts/lane_merge.tcl $(ECO_MEASURE_DIR) $(ECO_DEF) runs || status=1; \
	exit $$status

eco-clocks: eco-src
	$(call require_database,$(ECO_DEF))
	@mkdir -p $(ECO_MEASURE_DIR)
	@status=0; \
	for corner in $(MEASURE_CORNERS); do \
	  $(call measure,$(ECO_SRC)/scripts/clock_targets.tcl,$(ECO_MEASURE_DIR)/clocks-$$corner.log,CORNER=$$corner $(ECO_MEASURE_SETTINGS)) || status=1; \
	done; \
	exit $$status

eco-clocks-bad: eco-src
	$(call require_database,$(ECO_DEF))
	@mkdir -p $(ECO_MEASURE_DIR)/bad
	sed -f $(ECO_SRC)/tests/cases/spares_used_other_flop.sed $(ECO_SPARES_USED) > $(ECO_MEASURE_DIR)/bad/spares_used.csv
	! cmp -s $(ECO_SPARES_USED) $(ECO_MEASURE_DIR)/bad/spares_used.csv
	@$(call measure_refused,OUT_DIR=$(ECO_MEASURE_DIR) CORNER=SS DEF=$(ECO_DEF) SPEF_DIR=$(ECO_SPEF_DIR) \
	  SPARES_USED=$(ECO_MEASURE_DIR)/bad/spares_used.csv,$(ECO_SRC)/scripts/clock_targets.tcl,$(ECO_MEASURE_DIR)/bad/clocks.log,^FAIL used spare flop)

eco-targets:
	$(MAKE) --no-print-directory targets MEASURE_DEF=$(ECO_DEF) MEASURE_FLOORPLAN=$(PNR_DIR)/1_floorplan.def \
	  MEASURE_DIR=$(ECO_MEASURE_DIR)

# SPARES
# The floorplan check of the copy on the revision's layout, with the spares that the change
# used counted apart. It must still refuse the release's two damaged copies, the release 1.2
# layout against the revision's list of used spares, and a copy whose hold flop lost its clock.
ECO_SPARES_DIR = $(ECO_CHECKS_DIR)/spares
ECO_SPARES_CHECK = SPARES_USED=$(ECO_SPARES_USED) STAGE=final openroad -no_splash -exit $(ECO_SRC)/scripts/check_floorplan.tcl
ECO_SPARES_BAD_CASES = spares_region_removed spares_input_floating spares_used_unclocked
spares_used_unclocked_says = used spare flops off a clock or a chain
release_layout_says = used spare inputs still tied

eco-check-spares: eco-src
	@$(call eco_need,$(ECO_DEF))
	DEF=$(ECO_DEF) $(ECO_SPARES_CHECK)

eco-check-spares-bad: eco-src
	@$(call eco_need,$(ECO_DEF))
	@mkdir -p $(ECO_SPARES_DIR)
	@for case in $(ECO_SPARES_BAD_CASES); do \
	  SPARES_USED=$(ECO_SPARES_USED) DEF=$(ECO_DEF) BAD_DEF=$(ECO_SPARES_DIR)/$$case.def \
	    openroad -no_splash -exit $(ECO_SRC)/tests/cases/$$case.tcl \
	    > $(ECO_SPARES_DIR)/$$case.log 2>&1 || { echo "$$case: the bad copy was not written"; exit 1; }; \
	  if DEF=$(ECO_SPARES_DIR)/$$case.def $(ECO_SPARES_CHECK) > $(ECO_SPARES_DIR)/$$case.check.log 2>&1; then \
	    echo "$$case: passed the check"; exit 1; fi; \
	  grep 'CHECK FAIL' $(ECO_SPARES_DIR)/$$case.check.log; \
	done; \
	grep -q -E '$(spares_region_removed_says)' $(ECO_SPARES_DIR)/spares_region_removed.check.log && \
	grep -q -E '$(spares_input_floating_says)' $(ECO_SPARES_DIR)/spares_input_floating.check.log && \
	grep -q -E '$(spares_used_unclocked_says)' $(ECO_SPARES_DIR)/spares_used_unclocked.check.log
	@test -f $(PNR_DIR)/final.def || { echo "missing $(PNR_DIR)/final.def: build release 1.2 first"; false; }
	@if DEF=$(PNR_DIR)/final.def $(ECO_SPARES_CHECK) > $(ECO_SPARES_DIR)/release_layout.check.log 2>&1; then \
	  echo "release_layout: passed the check"; exit 1; fi; \
	grep 'CHECK FAIL' $(ECO_SPARES_DIR)/release_layout.check.log; \
	grep -q -E '$(release_layout_says)' $(ECO_SPARES_DIR)/release_layout.check.log

# ALL
# Every check runs even when an earlier one fails, so that one run lists all that is open.
ECO_OWN_CHECKS = eco-scan-sim eco-scan-sim-broken eco-reset-sim eco-reset-sim-broken eco-lanes eco-clocks \
    eco-clocks-bad eco-targets eco-check-spares eco-check-spares-bad eco-compare eco-compare-bad

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL $$check"; status=1; }; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(eco_checks_default_goal)
