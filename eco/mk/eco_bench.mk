# REVISION 2 BENCH
# The patched bench is built from the patched copy and runs with the copy as its working folder,
# so that it reads the copy's expected cells.
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_THREADS ?= 4
ECO_BENCH_RTL ?= $(ECO_SRC)/rtl
ECO_BENCH_BINARY = $(abspath $(ECO_BENCH_DIR))/cdu_tb
ECO_BENCH_RUN = cd $(ECO_SRC) && $(ECO_BENCH_BINARY) +period_ns=0.941176

.PHONY: eco-bench-build eco-bench-verilate eco-bench-compare eco-bench-cells eco-bench-cells-check eco-hand-mutants \
    eco-hand-mutants-bad
eco-bench-build: eco-src
	$(MAKE) --no-print-directory eco-bench-verilate

# eco-bench-verilate builds from the copy as it stands, so that several builds can run side by
# side (eco/hand_mutants.py).
eco-bench-verilate:
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -I$(ECO_SRC)/tb --top-module cdu_tb \
	  -j $(ECO_BENCH_THREADS) -o cdu_tb --Mdir $(ECO_BENCH_DIR) $(sort $(wildcard $(ECO_BENCH_RTL)/*.v)) \
	  $(sort $(wildcard $(ECO_SRC)/models/*.v)) $(ECO_SRC)/tb/cdu_tb.sv > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_DIR)/build.log; false; }

# REFERENCE MODEL AGAINST THE PINS
# The runs of bench-compare and the hold run, with the copy's model and comparison. The hold run
# must then fail with every change of EMIT_HOLD one cycle early or late in the model, besides the
# failures that bench-compare requires.
ECO_COMPARE_DIR = $(ECO_BENCH_DIR)/compare
ECO_COMPARE_RUNS = $(COMPARE_RUNS) hold
ECO_COMPARE_LOGS = $(addprefix $(abspath $(ECO_COMPARE_DIR))/,$(addsuffix .log,$(ECO_COMPARE_RUNS)))
ECO_COMPARE = python3 $(ECO_SRC)/scripts/compare_model.py

eco-bench-compare: eco-bench-build
	mkdir -p $(ECO_COMPARE_DIR)
	for run in $(ECO_COMPARE_RUNS); do \
	  ( $(ECO_BENCH_RUN) +test=$$run +trace ) > $(ECO_COMPARE_DIR)/$$run.log 2>&1 || exit 1; \
	done
	$(ECO_COMPARE) $(ECO_COMPARE_LOGS) > $(ECO_COMPARE_DIR)/compare.txt; \
	  status=$$?; grep -v '^    ' $(ECO_COMPARE_DIR)/compare.txt; exit $$status
	! $(ECO_COMPARE) --scan-every-cycle $(ECO_COMPARE_LOGS) > $(ECO_COMPARE_DIR)/scan_every_cycle.txt
	tail -1 $(ECO_COMPARE_DIR)/scan_every_cycle.txt
	sed '0,/^TRACE tx 1 /{//d}' $(ECO_COMPARE_DIR)/one_bank.log > $(ECO_COMPARE_DIR)/one_bank_damaged.log
	! $(ECO_COMPARE) $(ECO_COMPARE_DIR)/one_bank_damaged.log > $(ECO_COMPARE_DIR)/damaged.txt
	tail -1 $(ECO_COMPARE_DIR)/damaged.txt
	for shift in -1 1; do \
	  ! $(ECO_COMPARE) --hold-shift $$shift $(ECO_COMPARE_DIR)/hold.log > $(ECO_COMPARE_DIR)/hold_shift$$shift.txt || exit 1; \
	  echo "hold $$shift cycle: $$(tail -1 $(ECO_COMPARE_DIR)/hold_shift$$shift.txt)"; \
	done

# EXPECTED CELLS OF HOLD
# The hold run holds every TX cell to the model's, like one_bank. eco-bench-cells writes the file
# into the bench folder, from where it goes into the bench patch. eco-bench-cells-check requires
# the copy's files of both runs to equal fresh ones, the hold run to pass with its file, and the
# run to fail on a copy with one cell two cycles late and on files whose hold changes reach the
# model a cycle early or late.
ECO_CELLS_DIR = $(ECO_BENCH_DIR)/cells
ECO_CELLS = python3 $(ECO_SRC)/scripts/expected_cells.py
ECO_CELLS_TRACE = $(abspath $(ECO_CELLS_DIR))/hold_trace.log

eco-bench-cells: eco-bench-build
	mkdir -p $(ECO_CELLS_DIR)
	( $(ECO_BENCH_RUN) +test=hold +trace +no_expected_cells ) > $(ECO_CELLS_TRACE) 2>&1
	$(ECO_CELLS) --run hold $(ECO_CELLS_TRACE) $(ECO_CELLS_DIR)/hold_cells.hex

eco-bench-cells-check: eco-bench-build
	mkdir -p $(ECO_CELLS_DIR)
	( $(ECO_BENCH_RUN) +test=hold +trace +no_expected_cells ) > $(ECO_CELLS_TRACE) 2>&1
	$(ECO_CELLS) --run hold $(ECO_CELLS_TRACE) $(ECO_CELLS_DIR)/fresh.hex > $(ECO_CELLS_DIR)/fresh.txt
	cmp $(ECO_CELLS_DIR)/fresh.hex $(ECO_SRC)/tb/hold_cells.hex
	( $(ECO_BENCH_RUN) +test=one_bank +trace +no_expected_cells ) > $(ECO_CELLS_DIR)/one_bank_trace.log 2>&1
	$(ECO_CELLS) $(ECO_CELLS_DIR)/one_bank_trace.log $(ECO_CELLS_DIR)/one_bank.hex > /dev/null
	cmp $(ECO_CELLS_DIR)/one_bank.hex $(ECO_SRC)/tb/one_bank_cells.hex
	( $(ECO_BENCH_RUN) +test=hold ) > $(ECO_CELLS_DIR)/compared.log 2>&1; grep -qx 'BENCH PASS' $(ECO_CELLS_DIR)/compared.log
	grep 'compared with the model' $(ECO_CELLS_DIR)/compared.log
	$(ECO_CELLS) --run hold --move-cell 3000 $(ECO_CELLS_TRACE) $(abspath $(ECO_CELLS_DIR))/moved.hex > /dev/null
	( $(ECO_BENCH_RUN) +test=hold +expected_cells=$(abspath $(ECO_CELLS_DIR))/moved.hex ) > $(ECO_CELLS_DIR)/moved.log 2>&1; \
	  grep -m1 '^ERROR' $(ECO_CELLS_DIR)/moved.log; grep -qx 'BENCH FAIL' $(ECO_CELLS_DIR)/moved.log
	for shift in -1 1; do \
	  $(ECO_CELLS) --run hold --hold-shift $$shift $(ECO_CELLS_TRACE) $(abspath $(ECO_CELLS_DIR))/shift$$shift.hex > /dev/null || exit 1; \
	  ( $(ECO_BENCH_RUN) +test=hold +expected_cells=$(abspath $(ECO_CELLS_DIR))/shift$$shift.hex ) \
	    > $(ECO_CELLS_DIR)/shift$$shift.log 2>&1; \
	  grep -m1 '^ERROR' $(ECO_CELLS_DIR)/shift$$shift.log; grep -qx 'BENCH FAIL' $(ECO_CELLS_DIR)/shift$$shift.log || exit 1; \
	done

# MUTANTS OF THE NEW LOGIC BY HAND
# eco/hand_mutants.py builds the bench of each mutant of the new logic (a copy of the patched
# RTL with a few exact edits) and requires each to fail at least one run. The bad case adds a
# mutant that changes no behaviour, which must survive and fail the check (exit 1).
ECO_MUTANTS_DIR = $(ECO_DIR)/hand_mutants
ECO_MUTANTS = python3 eco/hand_mutants.py --src $(ECO_SRC) --jobs 2 --threads $(ECO_BENCH_THREADS)

eco-hand-mutants: eco-src
	$(ECO_MUTANTS) --out $(ECO_MUTANTS_DIR)

eco-hand-mutants-bad: eco-src
	$(ECO_MUTANTS) --out $(ECO_MUTANTS_DIR)_bad --with-noop --only noop; \
	  status=$$?; test $$status -eq 1 || { echo "expected exit 1, got $$status"; false; }
