# REVISION 2: PATCHED COPY
# Revision 2 is a metal-only change on the routed database of release 1.2. Its RTL and test
# changes are patches in eco/, applied to a copy of the frozen tree in $(ECO_SRC), never to the
# tree itself, so that the targets above still build release 1.2.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_COPIED = rtl models tb model tests scripts constraints doc design.json
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/checks.patch)
ECO_SOURCES = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

.PHONY: eco-src
$(ECO_DIR)/src.sum: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py mk/eco.mk FORCE
	$(checksums)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_SRC)/design.json

# REVISION 2: SYNTHESIS
# The patched copy is synthesized on its own, as the reference of the equivalence check.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/cdu.v

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.sum

# REVISION 2: METAL-ONLY CHANGE
# The stage script works on the final database of release 1.2, which the flow
# above rebuilds, and on the nets found by function in its netlist.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(ECO_PNR_DIR)/nets.tcl: $(PNR_DIR)/final.def eco/find_nets.py
	mkdir -p $(@D)
	python3 eco/find_nets.py $(PNR_DIR)/final.v $(ECO_LIB_DIR) $@ > $(ECO_PNR_DIR)/nets.log

$(ECO_PNR_DIR)/eco.sum: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/nets.tcl $(ECO_DIR)/synth.sum eco/revision2.tcl flow/settings.tcl flow/load.tcl flow/timing.tcl flow/corners.tcl constraints/func.sdc FORCE
	$(checksums)

$(ECO_PNR_DIR)/eco_edit.def: $(ECO_PNR_DIR)/eco.sum
	ECO_PNR_DIR=$(ECO_PNR_DIR) $(call layout_stage,eco/revision2.tcl,$(ECO_PNR_DIR)/eco.log)

# The changed nets are routed in an OpenROAD session from the edited DEF, in which every other
# net is held as special wiring, and their wires are spliced into the edited DEF.
# A held net that a router marker names is moved aside, that is routed again in the next round,
# up to three rounds.
$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/eco_edit.def eco/route_held.tcl eco/splice_def.py eco/repair.tcl
	rm -f $(ECO_PNR_DIR)/aside_nets.txt $(ECO_PNR_DIR)/route_markers.txt
	touch $(ECO_PNR_DIR)/aside_nets.txt
	for round in 1 2 3; do \
	  ECO_PNR_DIR=$(ECO_PNR_DIR) openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit eco/route_held.tcl \
	    > $(ECO_PNR_DIR)/route_held_$$round.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/route_held_$$round.log; exit 1; }; \
	  echo "routing round $$round: $$(cat $(ECO_PNR_DIR)/route_markers.txt) markers"; \
	  if [ "$$(cat $(ECO_PNR_DIR)/route_markers.txt)" = 0 ]; then break; fi; \
	done
	test "$$(cat $(ECO_PNR_DIR)/route_markers.txt)" = 0
	python3 eco/splice_def.py $(ECO_PNR_DIR)/eco_edit.def $(ECO_PNR_DIR)/eco_routed_nets.def \
	  $(ECO_PNR_DIR)/changed_nets.txt $(ECO_PNR_DIR)/aside_nets.txt $(ECO_PNR_DIR)/spliced.def
	ECO_PNR_DIR=$(ECO_PNR_DIR) $(call layout_stage,eco/repair.tcl,$(ECO_PNR_DIR)/repair.log)

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.def eco/database.tcl eco/finish.tcl
	ECO_PNR_DIR=$(ECO_PNR_DIR) $(call layout_stage,eco/database.tcl,$(ECO_PNR_DIR)/database.log)
	ECO_PNR_DIR=$(ECO_PNR_DIR) $(call layout_stage,eco/finish.tcl,$(ECO_PNR_DIR)/finish.log)

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/merge_gds.py
	klayout -zz -rd def_file=$(ECO_PNR_DIR)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -rd empty='fakeregfile_.*' -r flow/merge_gds.py > $(ECO_PNR_DIR)/gds.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/gds.log; false; }
	tail -2 $(ECO_PNR_DIR)/gds.log

# The synthesis keeps checksums of its own inputs, so this runs it only when the copy's RTL
# changed. The stamp holds the netlist's checksum.
$(ECO_DIR)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL_DIR=$(ECO_SRC)/rtl
	@sha256sum $(ECO_SYNTH_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-layout
eco-layout: $(ECO_PNR_DIR)/final.gds

# The table of spare groups after revision 2, in runs/.
.PHONY: eco-spare-list eco-compare
eco-spare-list: $(ECO_PNR_DIR)/final.def eco/spare_table.py
	python3 eco/spare_table.py $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/spares_used.csv runs/spares-eco.csv

# Cells and nets of revision 2 against release 1.2. No cell may change, and no clock, lane or
# forwarded clock net may be routed again but the leaf that the hold flop joins.
eco-compare: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def eco/compare_layouts.py
	python3 eco/compare_layouts.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def \
	  $$(sed -n 's/^hold flop clock: \([^,]*\),.*/\1/p' $(ECO_PNR_DIR)/eco.rpt) $(ECO_PNR_DIR)/changes.txt

# The comparison must refuse a copy with one spare cell moved and one with a clock leaf's wire
# moved.
eco-compare-bad: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def eco/compare_layouts.py tests/cases/eco_compare_damaged.py
	mkdir -p $(ECO_DIR)/compare_bad
	python3 tests/cases/eco_compare_damaged.py $(ECO_PNR_DIR)/final.def $(ECO_DIR)/compare_bad/moved.def $(ECO_DIR)/compare_bad/clock.def
	! python3 eco/compare_layouts.py $(PNR_DIR)/final.def $(ECO_DIR)/compare_bad/moved.def clknet_leaf_9_cfg_clock \
	  $(ECO_DIR)/compare_bad/moved.txt > $(ECO_DIR)/compare_bad/moved.log
	grep -q '^cells: 0 added, 0 removed, 1 moved' $(ECO_DIR)/compare_bad/moved.log
	! python3 eco/compare_layouts.py $(PNR_DIR)/final.def $(ECO_DIR)/compare_bad/clock.def clknet_leaf_9_cfg_clock \
	  $(ECO_DIR)/compare_bad/clock.txt > $(ECO_DIR)/compare_bad/clock.log
	grep 'clock and lane nets with new wires: clknet_leaf_[0-9]*_core_clock' $(ECO_DIR)/compare_bad/clock.log
