# REVISION 2: SYNTHESIS GUIDED BY RELEASE 1.2
# A try, kept so that its record rebuilds: the patched copy synthesized with each operator
# built as release 1.2's synthesis built it (synthesize -like), to see whether its arithmetic
# then takes the form that the revision's layout keeps. eco_choices.tcl runs release 1.2's
# synthesis again for its record of operators, and its netlist must equal release 1.2's byte
# for byte; eco_synth.tcl builds the patched copy with that record. The summary gives how many
# operators followed the record, the refill multiply-add as each run built it, and whether the
# guided netlist differs from the revision's synthesis.
ECO_LIKE_DIR = build/eco/like
ECO_LIKE_PATCHED_RTL = build/eco/src/rtl
ECO_LIKE_SUMMARY = $(ECO_LIKE_DIR)/summary.txt
eco_multiply_add = grep -m1 'sum of product' $(1)/estimate.txt

.PHONY: eco-synth-like
eco-synth-like: $(SYNTH_NETLIST) build/eco/synth.sum
	rm -rf $(ECO_LIKE_DIR) && mkdir -p $(ECO_LIKE_DIR)/release $(ECO_LIKE_DIR)/patched
	cp -r $(SYNTH_RTL_DIR) $(ECO_LIKE_DIR)/release/rtl
	cp -r $(ECO_LIKE_PATCHED_RTL) $(ECO_LIKE_DIR)/patched/rtl
	gatesyn tools/eco_choices.tcl $(ECO_LIKE_DIR)/release $(SYNTH_THREADS) "$(NUM_BANKS)" \
	  > $(ECO_LIKE_DIR)/release/synth.log 2>&1 || { tail -5 $(ECO_LIKE_DIR)/release/synth.log; false; }
	cmp $(ECO_LIKE_DIR)/release/cdu.v $(SYNTH_NETLIST) \
	  || { echo "the record's run did not give release 1.2's netlist"; false; }
	gatesyn tools/eco_synth.tcl $(ECO_LIKE_DIR)/patched $(SYNTH_THREADS) "$(NUM_BANKS)" $(ECO_LIKE_DIR)/release/choices.txt \
	  > $(ECO_LIKE_DIR)/patched/synth.log 2>&1 || { tail -5 $(ECO_LIKE_DIR)/patched/synth.log; false; }
	{ grep 'FLOW-063' $(ECO_LIKE_DIR)/patched/synth.log || { echo "no FLOW-063 note in the guided run's log"; exit 1; }; \
	  printf 'multiply-add, release 1.2 (area, input time, output time): %s\n' "$$($(call eco_multiply_add,$(ECO_LIKE_DIR)/release))"; \
	  printf 'multiply-add, guided patched run:                          %s\n' "$$($(call eco_multiply_add,$(ECO_LIKE_DIR)/patched))"; \
	  printf 'multiply-add, revision 2 synthesis:                        %s\n' "$$($(call eco_multiply_add,build/eco/synth))"; \
	  if cmp -s $(ECO_LIKE_DIR)/patched/cdu.v build/eco/synth/cdu.v; then \
	    echo "guided netlist: the same bytes as revision 2's synthesis"; \
	  else echo "guided netlist: differs from revision 2's synthesis"; fi; } > $(ECO_LIKE_SUMMARY)
	cat $(ECO_LIKE_SUMMARY)
