# CLOCK EDGES AT THE REGISTER FILE PINS
# The bench is built again with the monitor bound into the macro models. The check runs the
# sign-off list of design.json and writes the per-pin table to $(EDGES_GOOD_DIR)/edges.txt.
EDGES_DIR = build/edges
EDGES_GOOD_DIR = $(EDGES_DIR)/good
EDGES_BUILD_JOBS = 4
EDGES_MONITOR = tests/edges/edge_monitor.sv
EDGES_CHECK = python3 tests/edges/edge_check.py --design design.json

# $(call edges_build,RTL_DIR,OUT_DIR)
edges_build = mkdir -p $(2) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module cdu_tb \
  -j $(EDGES_BUILD_JOBS) --threads 1 -o cdu_tb --Mdir $(2) $(1)/*.v models/*.v tb/cdu_tb.sv $(EDGES_MONITOR) \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

.PHONY: edge-check edge-check-bad
edge-check: $(SYNTH_NETLIST)
	$(call edges_build,rtl,$(EDGES_GOOD_DIR))
	rm -rf $(EDGES_GOOD_DIR)/runs
	$(EDGES_CHECK) --bench $(EDGES_GOOD_DIR)/cdu_tb --logs $(EDGES_GOOD_DIR)/runs --table $(EDGES_GOOD_DIR)/edges.txt \
	  --netlist $(SYNTH_NETLIST) > $(EDGES_GOOD_DIR)/check.txt; \
	  status=$$?; cat $(EDGES_GOOD_DIR)/check.txt; exit $$status

# DAMAGED COPIES
# In registered_candidate, bank 9's read gate opens for the pacer's first candidate of the
# cycle before, while ren_in keeps the exact enable. In queue_write_off, the write gate of
# queue 2 is held closed. Each copy must fail the check itself (exit 1) at its own pin alone,
# whether or not its bench runs fail as well. Read again with bank 9's read gate taken as a
# superset, the first copy must still fail on its missed edges. The netlist cases take bank
# 9's read clock from before its gate, and give queue 1's write gate a test enable tied low,
# which would close it in shift.
EDGES_CANDIDATE_DIR = $(EDGES_DIR)/registered_candidate
EDGES_QUEUE_DIR = $(EDGES_DIR)/queue_write_off
EDGES_NETLIST_DIR = $(EDGES_DIR)/netlist_ungated
EDGES_SHIFT_DIR = $(EDGES_DIR)/netlist_shift_closed

# $(call edges_damage,SED,OUT_DIR,FILES) copies rtl/ and fails when the script misses a file
edges_damage = rm -rf $(2) && mkdir -p $(2)/rtl && cp rtl/*.v $(2)/rtl/ && \
  for file in $(3); do \
    sed -i -f $(1) $(2)/rtl/$$file; \
    ! cmp -s rtl/$$file $(2)/rtl/$$file || { echo "$(1) changed nothing in rtl/$$file"; exit 1; }; \
  done

# $(call edges_refused,CHECK_ARGUMENTS,REPORT,PIN,FAULT) requires exit 1, FAULT at PIN and
# no failure at another pin
edges_refused = $(EDGES_CHECK) $(1) > $(2); status=$$?; \
  grep -E '^(BENCH FAILED|CHECK FAILED|NOTE)' $(2); tail -1 $(2); \
  test $$status -eq 1 || { echo "$(2): the check exited with $$status, not with its own failure"; exit 1; }; \
  grep -q '^CHECK FAILED $(3) .*$(4)' $(2) || { echo "$(2): no '$(4)' at $(3)"; exit 1; }; \
  ! grep '^CHECK FAILED' $(2) | grep -v '^CHECK FAILED $(3) ' || { echo "$(2): another pin failed"; exit 1; }

edge-check-bad: $(SYNTH_NETLIST)
	$(call edges_damage,tests/edges/registered_candidate.sed,$(EDGES_CANDIDATE_DIR),cdu_pacer.v cdu.v cdu_bank_array.v cdu_bank_ram.v)
	$(call edges_damage,tests/edges/queue_write_off.sed,$(EDGES_QUEUE_DIR),cdu.v cdu_out_queue.v cdu_queue_ram.v)
	( $(call edges_build,$(EDGES_CANDIDATE_DIR)/rtl,$(EDGES_CANDIDATE_DIR)) ) & candidate=$$!; \
	  ( $(call edges_build,$(EDGES_QUEUE_DIR)/rtl,$(EDGES_QUEUE_DIR)) ) & queue=$$!; \
	  wait $$candidate; first=$$?; wait $$queue; second=$$?; test $$first -eq 0 && test $$second -eq 0
	@echo "registered_candidate:"
	@$(call edges_refused,--bench $(EDGES_CANDIDATE_DIR)/cdu_tb --logs $(EDGES_CANDIDATE_DIR)/runs,$(EDGES_CANDIDATE_DIR)/check.txt,bank9\.rclk,enabled access without an edge)
	@grep -q '^CHECK FAILED bank9\.rclk .*edge without an enable' $(EDGES_CANDIDATE_DIR)/check.txt \
	  || { echo "registered_candidate: no edge without an enable at bank9.rclk"; exit 1; }
	@echo "registered_candidate, bank 9 read gate taken as a superset:"
	@$(call edges_refused,--logs $(EDGES_CANDIDATE_DIR)/runs --form bank9.rclk=superset,$(EDGES_CANDIDATE_DIR)/superset.txt,bank9\.rclk,enabled access without an edge)
	@! grep '^CHECK FAILED .*edge without an enable' $(EDGES_CANDIDATE_DIR)/superset.txt \
	  || { echo "registered_candidate: a superset gate failed on an edge without an enable"; exit 1; }
	@echo "queue_write_off:"
	@$(call edges_refused,--bench $(EDGES_QUEUE_DIR)/cdu_tb --logs $(EDGES_QUEUE_DIR)/runs,$(EDGES_QUEUE_DIR)/check.txt,queue2\.wclk,enabled access without an edge)
	@echo "netlist_ungated:"
	@mkdir -p $(EDGES_NETLIST_DIR) && sed -f tests/edges/netlist_ungated.sed $(SYNTH_NETLIST) > $(EDGES_NETLIST_DIR)/cdu.v
	@! cmp -s $(SYNTH_NETLIST) $(EDGES_NETLIST_DIR)/cdu.v || { echo "netlist_ungated.sed changed nothing"; exit 1; }
	@$(call edges_refused,--netlist $(EDGES_NETLIST_DIR)/cdu.v,$(EDGES_NETLIST_DIR)/check.txt,netlist: bank9\.rclk,driven by 0 clock-gate cells)
	@echo "netlist_shift_closed:"
	@mkdir -p $(EDGES_SHIFT_DIR) && sed -f tests/edges/netlist_shift_closed.sed $(SYNTH_NETLIST) > $(EDGES_SHIFT_DIR)/cdu.v
	@! cmp -s $(SYNTH_NETLIST) $(EDGES_SHIFT_DIR)/cdu.v || { echo "netlist_shift_closed.sed changed nothing"; exit 1; }
	@$(call edges_refused,--netlist $(EDGES_SHIFT_DIR)/cdu.v,$(EDGES_SHIFT_DIR)/check.txt,netlist: queue1\.wclk,not scan_en)
	@echo "every damaged copy failed the edge check at its own pin"
