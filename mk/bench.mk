# BENCH BUILD
BENCH_DIR = build/bench
BENCH_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) tb/cdu_tb.sv
BENCH_THREADS ?= 4

.PHONY: bench-build bench-wrap bench-rules bench-compare bench-cells bench-cells-check
bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module cdu_tb -j $(BENCH_THREADS) \
	  -o cdu_tb --Mdir $(BENCH_DIR) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; false; }

# LONG BENCH RUN
# The wrap run idles a destination past the 2^23-cycle wrap of the service time and checks
# that its bucket is full afterwards. It takes about two minutes, so it stays out of the
# sign-off bench's twelve runs and runs here with Verilator.
bench-wrap: bench-build
	$(BENCH_DIR)/cdu_tb +test=wrap +period_ns=0.941176 > $(BENCH_DIR)/wrap.log 2>&1; \
	  grep -E 'BENCH|ERROR' $(BENCH_DIR)/wrap.log | tail -3; \
	  grep -qx 'BENCH PASS' $(BENCH_DIR)/wrap.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/wrap.log

# RULE RUNS
# Runs of three interface rules beyond the sign-off bench's twelve: a counter clear or an IRQ_STATUS
# write taken with a read, the AXI outputs through a cfg reset, and one-bank traffic at the least
# idle share, with the refresh walk past the time wrap and with forced refreshes in the streamed
# bank held to the model's cells. Every run is made, and the target fails when any of them fails,
# crashes or lacks the pass line. stream_wrap takes about four minutes.
RULES_DIR = $(BENCH_DIR)/rules
RULES_RUNS = clear_edge reset_outputs stream_bank stream_wrap stream_refresh

bench-rules: bench-build
	mkdir -p $(RULES_DIR)
	status=0; \
	for run in $(RULES_RUNS); do \
	  $(BENCH_DIR)/cdu_tb +test=$$run +period_ns=0.941176 > $(RULES_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $(RULES_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(RULES_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL (exit $$code)"; grep -m6 '^ERROR' $(RULES_DIR)/$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

# REFERENCE MODEL AGAINST THE PINS
# The runs whose cells all reach the core are repeated with the cell trace, and the model must
# emit the same cells on each TX port in the same order. The comparison must then fail with the
# model's former search, which looked for a new candidate every cycle, on a trace that has
# lost one TX cell, and on the hold run with every change of EMIT_HOLD one cycle early or late
# in the model.
COMPARE_DIR = $(BENCH_DIR)/compare
COMPARE_RUNS = workload latency one_bank one_dest hot_queue distance registers hold
COMPARE_LOGS = $(addprefix $(COMPARE_DIR)/,$(addsuffix .log,$(COMPARE_RUNS)))

bench-compare: bench-build
	mkdir -p $(COMPARE_DIR)
	for run in $(COMPARE_RUNS); do \
	  $(BENCH_DIR)/cdu_tb +test=$$run +period_ns=0.941176 +trace > $(COMPARE_DIR)/$$run.log 2>&1 || exit 1; \
	done
	python3 scripts/compare_model.py $(COMPARE_LOGS) > $(COMPARE_DIR)/compare.txt; \
	  status=$$?; grep -v '^    ' $(COMPARE_DIR)/compare.txt; exit $$status
	! python3 scripts/compare_model.py --scan-every-cycle $(COMPARE_LOGS) > $(COMPARE_DIR)/scan_every_cycle.txt
	tail -1 $(COMPARE_DIR)/scan_every_cycle.txt
	sed '0,/^TRACE tx 1 /{//d}' $(COMPARE_DIR)/one_bank.log > $(COMPARE_DIR)/one_bank_damaged.log
	! python3 scripts/compare_model.py $(COMPARE_DIR)/one_bank_damaged.log > $(COMPARE_DIR)/damaged.txt
	tail -1 $(COMPARE_DIR)/damaged.txt
	for shift in -1 1; do \
	  ! python3 scripts/compare_model.py --hold-shift $$shift $(COMPARE_DIR)/hold.log > $(COMPARE_DIR)/hold_shift$$shift.txt || exit 1; \
	  echo "hold $$shift cycle: $$(tail -1 $(COMPARE_DIR)/hold_shift$$shift.txt)"; \
	done

# EXPECTED CELLS OF ONE_BANK, HOLD AND STREAM_REFRESH
# These runs hold every TX cell to the reference model's, in order and cycle. Each file comes
# from a trace of its run and the model. bench-cells writes them again. bench-cells-check
# requires the committed files to equal fresh ones, the runs to pass with them, and the runs to
# fail on a copy in which one cell leaves two cycles late, and the hold run also on files whose
# changes of EMIT_HOLD reach the model a cycle early or late. The hold file's header names the
# target that wrote it while revision 2 was a patch (eco-bench-cells); the file is unchanged
# since, so the generator keeps that line. The model takes about 40 seconds on stream_refresh.
CELLS_DIR = $(BENCH_DIR)/cells
CELLS_FILE = tb/one_bank_cells.hex
CELLS_RUN = $(BENCH_DIR)/cdu_tb +test=one_bank +period_ns=0.941176
HOLD_FILE = tb/hold_cells.hex
HOLD_RUN = $(BENCH_DIR)/cdu_tb +test=hold +period_ns=0.941176
REFRESH_FILE = tb/stream_refresh_cells.hex
REFRESH_RUN = $(BENCH_DIR)/cdu_tb +test=stream_refresh +period_ns=0.941176

bench-cells: bench-build
	mkdir -p $(CELLS_DIR)
	$(CELLS_RUN) +trace +no_expected_cells > $(CELLS_DIR)/trace.log 2>&1
	python3 scripts/expected_cells.py $(CELLS_DIR)/trace.log $(CELLS_FILE)
	$(HOLD_RUN) +trace +no_expected_cells > $(CELLS_DIR)/hold_trace.log 2>&1
	python3 scripts/expected_cells.py --run hold $(CELLS_DIR)/hold_trace.log $(HOLD_FILE)
	$(REFRESH_RUN) +trace +no_expected_cells > $(CELLS_DIR)/refresh_trace.log 2>&1
	python3 scripts/expected_cells.py --run stream_refresh $(CELLS_DIR)/refresh_trace.log $(REFRESH_FILE)

bench-cells-check: bench-build
	mkdir -p $(CELLS_DIR)
	$(CELLS_RUN) +trace +no_expected_cells > $(CELLS_DIR)/trace.log 2>&1
	python3 scripts/expected_cells.py $(CELLS_DIR)/trace.log $(CELLS_DIR)/fresh.hex > $(CELLS_DIR)/fresh.txt
	cmp $(CELLS_DIR)/fresh.hex $(CELLS_FILE)
	$(CELLS_RUN) > $(CELLS_DIR)/compared.log 2>&1; grep -qx 'BENCH PASS' $(CELLS_DIR)/compared.log
	grep 'compared with the model' $(CELLS_DIR)/compared.log
	python3 scripts/expected_cells.py --move-cell 3000 $(CELLS_DIR)/trace.log $(CELLS_DIR)/moved.hex > /dev/null
	$(CELLS_RUN) +expected_cells=$(CELLS_DIR)/moved.hex > $(CELLS_DIR)/moved.log 2>&1; \
	  grep -m1 '^ERROR' $(CELLS_DIR)/moved.log; grep -qx 'BENCH FAIL' $(CELLS_DIR)/moved.log
	$(HOLD_RUN) +trace +no_expected_cells > $(CELLS_DIR)/hold_trace.log 2>&1
	python3 scripts/expected_cells.py --run hold $(CELLS_DIR)/hold_trace.log $(CELLS_DIR)/hold_fresh.hex > $(CELLS_DIR)/hold_fresh.txt
	cmp $(CELLS_DIR)/hold_fresh.hex $(HOLD_FILE)
	$(HOLD_RUN) > $(CELLS_DIR)/hold_compared.log 2>&1; grep -qx 'BENCH PASS' $(CELLS_DIR)/hold_compared.log
	grep 'compared with the model' $(CELLS_DIR)/hold_compared.log
	python3 scripts/expected_cells.py --run hold --move-cell 3000 $(CELLS_DIR)/hold_trace.log $(CELLS_DIR)/hold_moved.hex > /dev/null
	$(HOLD_RUN) +expected_cells=$(CELLS_DIR)/hold_moved.hex > $(CELLS_DIR)/hold_moved.log 2>&1; \
	  grep -m1 '^ERROR' $(CELLS_DIR)/hold_moved.log; grep -qx 'BENCH FAIL' $(CELLS_DIR)/hold_moved.log
	for shift in -1 1; do \
	  python3 scripts/expected_cells.py --run hold --hold-shift $$shift $(CELLS_DIR)/hold_trace.log $(CELLS_DIR)/hold_shift$$shift.hex > /dev/null || exit 1; \
	  $(HOLD_RUN) +expected_cells=$(CELLS_DIR)/hold_shift$$shift.hex > $(CELLS_DIR)/hold_shift$$shift.log 2>&1; \
	  grep -m1 '^ERROR' $(CELLS_DIR)/hold_shift$$shift.log; grep -qx 'BENCH FAIL' $(CELLS_DIR)/hold_shift$$shift.log || exit 1; \
	done
	$(REFRESH_RUN) +trace +no_expected_cells > $(CELLS_DIR)/refresh_trace.log 2>&1
	python3 scripts/expected_cells.py --run stream_refresh $(CELLS_DIR)/refresh_trace.log \
	  $(CELLS_DIR)/refresh_fresh.hex > $(CELLS_DIR)/refresh_fresh.txt
	cmp $(CELLS_DIR)/refresh_fresh.hex $(REFRESH_FILE)
	$(REFRESH_RUN) > $(CELLS_DIR)/refresh_compared.log 2>&1; grep -qx 'BENCH PASS' $(CELLS_DIR)/refresh_compared.log
	grep 'compared with the model' $(CELLS_DIR)/refresh_compared.log
	python3 scripts/expected_cells.py --run stream_refresh --move-cell 3000 $(CELLS_DIR)/refresh_trace.log \
	  $(CELLS_DIR)/refresh_moved.hex > /dev/null
	$(REFRESH_RUN) +expected_cells=$(CELLS_DIR)/refresh_moved.hex > $(CELLS_DIR)/refresh_moved.log 2>&1; \
	  grep -m1 '^ERROR' $(CELLS_DIR)/refresh_moved.log; grep -qx 'BENCH FAIL' $(CELLS_DIR)/refresh_moved.log
