# BENCH BUILD
BENCH_DIR = build/bench
BENCH_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) tb/cdu_tb.sv
BENCH_THREADS ?= 4

.PHONY: bench-build bench-wrap bench-compare bench-cells bench-cells-check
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

# REFERENCE MODEL AGAINST THE PINS
# The runs whose cells all reach the core are repeated with the cell trace, and the model must
# emit the same cells on each TX port in the same order. The comparison must then fail with the
# model's former search, which looked for a new candidate every cycle, and on a trace that has
# lost one TX cell.
COMPARE_DIR = $(BENCH_DIR)/compare
COMPARE_RUNS = workload latency one_bank one_dest hot_queue distance registers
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

# EXPECTED CELLS OF ONE_BANK
# The one_bank run holds every TX cell to the reference model's, in order and cycle. The file
# comes from a trace of the run and the model. bench-cells writes it again. bench-cells-check
# requires the committed file to equal a fresh one, the run to pass with it, and the run to fail
# on a copy in which one cell leaves two cycles late.
CELLS_DIR = $(BENCH_DIR)/cells
CELLS_FILE = tb/one_bank_cells.hex
CELLS_RUN = $(BENCH_DIR)/cdu_tb +test=one_bank +period_ns=0.941176

bench-cells: bench-build
	mkdir -p $(CELLS_DIR)
	$(CELLS_RUN) +trace +no_expected_cells > $(CELLS_DIR)/trace.log 2>&1
	python3 scripts/expected_cells.py $(CELLS_DIR)/trace.log $(CELLS_FILE)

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
