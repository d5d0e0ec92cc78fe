# CONTINUOUS INTEGRATION
# The steps that need no layout run side by side with the flow, and the checks of the placed
# design run side by side once the flow has passed, or are skipped when it failed. Each step
# runs at a fixed thread count: the flow at the Makefile's (8, so that CI builds the layout
# that make signoff builds), the function's sign-off at CI_THREADS (4), the bench build at
# CI_BENCH_THREADS (2) and the model's tests on one core, 15 in all. Each step leaves its log
# in $(CI_DIR), and its verdict and seconds in $(CI_RESULTS), which the CI script counts.
check_default_goal := $(.DEFAULT_GOAL)
CI_DIR = build/ci
CI_RESULTS = $(CI_DIR)/steps.txt
CI_THREADS ?= 4
CI_BENCH_THREADS ?= 2
CI_SIGNOFF = signoff run signoff/cdu.toml -j $(CI_THREADS)
CI_FREE_STEPS = function model compare
CI_PLACED_STEPS = equivalence early floorplan reset
CI_STEPS = $(CI_FREE_STEPS) flow $(CI_PLACED_STEPS)
CI_MAKE = $(MAKE) --no-print-directory

.PHONY: check ci $(addprefix ci-,$(CI_STEPS))

check:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS)
	@start=$$(date +%s); \
	run_step() { \
	  begin=$$(date +%s); \
	  if $(CI_MAKE) ci-$$1 > $(CI_DIR)/$$1.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$1 $$(( $$(date +%s) - begin ))" | tee -a $(CI_RESULTS); \
	  test $$verdict = PASS; \
	}; \
	for step in $(CI_FREE_STEPS); do run_step $$step & done; \
	{ if run_step flow; then \
	    for step in $(CI_PLACED_STEPS); do run_step $$step & done; wait; \
	  else \
	    for step in $(CI_PLACED_STEPS); do echo "SKIP $$step 0" | tee -a $(CI_RESULTS); done; \
	  fi; } & \
	wait; \
	echo "all steps ended after $$(( $$(date +%s) - start )) s"
	@for step in $(CI_STEPS); do \
	  if grep -q "^PASS $$step " $(CI_RESULTS); then \
	    echo "== $$step passed"; tail -1 $(CI_DIR)/$$step.log; \
	  elif grep -q " $$step " $(CI_RESULTS); then \
	    echo "== $$step did not pass"; test -f $(CI_DIR)/$$step.log && tail -25 $(CI_DIR)/$$step.log; \
	  else \
	    echo "MISSING $$step 0" | tee -a $(CI_RESULTS); \
	  fi; \
	done
	@! grep -q -v '^PASS ' $(CI_RESULTS)
	@test $$(grep -c '^PASS ' $(CI_RESULTS)) -eq $(words $(CI_STEPS))

ci: check

# SIGN-OFF OF THE FUNCTION
# Mutants and coverage may stay open while their misses are listed in tb/pending, so
# the verdict in the report must be PARTIAL or OPEN.
CI_FUNCTION_DIR = $(CI_DIR)/signoff-function
ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_DIR)
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(CI_FUNCTION_DIR)/report.json \
	  | grep -x -E 'PARTIAL|OPEN'

# REFERENCE MODEL
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

# MODEL AGAINST THE RTL, AND THE RULE RUNS
# The rule runs use the same bench build, beyond the sign-off bench's twelve.
ci-compare:
	$(CI_MAKE) bench-compare bench-cells-check bench-rules BENCH_THREADS=$(CI_BENCH_THREADS)

# FLOW TO GLOBAL PLACEMENT
# The stages fail on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
ci-flow:
	$(CI_MAKE) synth global

# EQUIVALENCE OF THE PLACED NETLIST
ci-equivalence:
	$(CI_MAKE) global-equiv

# EARLY SIGN-OFF OF THE PLACED DESIGN
ci-early:
	$(CI_SIGNOFF) --early $(PNR_DIR)/2_global.def --out $(CI_DIR)/signoff-early

# FLOORPLAN, SCAN AND SPARE TARGETS
ci-floorplan:
	$(CI_MAKE) check-floorplan
	$(CI_MAKE) check-floorplan-bad
	$(CI_MAKE) check-spares-bad SPARES_STAGE=global SPARES_DEF=$(PNR_DIR)/2_global.def

# FOUR-STATE RESET
# The netlist is the one that the flow step placed. The broken copy must fail.
ci-reset:
	$(CI_MAKE) reset-sim-rtl
	$(CI_MAKE) reset-netlist
	$(CI_MAKE) reset-sim-netlist reset-sim-broken RESET_NETLIST=$(RESET_PLACED_NETLIST)

.DEFAULT_GOAL := $(check_default_goal)
