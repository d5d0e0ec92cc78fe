# CONTINUOUS INTEGRATION
# A failed step does not stop the later ones, but the checks of the placed design are
# skipped when the flow failed. Each step leaves its log in $(CI_DIR), and its verdict and
# seconds in $(CI_RESULTS), which the CI script counts.
check_default_goal := $(.DEFAULT_GOAL)
CI_DIR = build/ci
CI_RESULTS = $(CI_DIR)/steps.txt
# The flow keeps the Makefile's fixed thread count, so that CI builds the
# layout that make signoff builds. The sign-off command gets its own.
CI_THREADS ?= 4
CI_SIGNOFF = signoff run signoff/cdu.toml -j $(CI_THREADS)
CI_STEPS = function model compare flow equivalence early floorplan reset
CI_PLACED_STEPS = equivalence early floorplan reset
CI_MAKE = $(MAKE) --no-print-directory

.PHONY: check ci $(addprefix ci-,$(CI_STEPS))

check:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_RESULTS)
	@for step in $(CI_STEPS); do \
	  case " $(CI_PLACED_STEPS) " in \
	    *" $$step "*) if grep -q '^FAIL flow ' $(CI_RESULTS); then \
	                    echo "SKIP $$step 0" | tee -a $(CI_RESULTS); continue; fi ;; \
	  esac; \
	  start=$$(date +%s); \
	  if $(CI_MAKE) ci-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start ))" | tee -a $(CI_RESULTS); \
	  if [ $$verdict = PASS ]; then tail -1 $(CI_DIR)/$$step.log; else tail -25 $(CI_DIR)/$$step.log; fi; \
	done
	@! grep -q -v '^PASS ' $(CI_RESULTS)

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

# MODEL AGAINST THE RTL
ci-compare:
	$(CI_MAKE) bench-compare
	$(CI_MAKE) bench-cells-check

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
