# Jubail-PEQ solver build
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/peq_solver.toml
SIGNOFF_THREADS ?= 6
FLOW_THREADS ?= 6

.PHONY: all cases model-test unit-test bench bench-mutants early ci scanshift fourstate own-checks signoff

all: bench

# Reference model and vectors
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

unit-test:
	bash tests/unit/run_all.sh

# Bench on the RTL, through signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

include flow/flow.mk

# Constraints and taps on the placed database, which is all that early sign-off reads
early: flow-stitch
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early

# Landing check
# The steps run side by side, each lane logging to build/logs/ci, and a failed lane's log is
# printed at the end. The flow is the longest lane, so it gets 12 of CI's 15 cores. The
# function checks take 6 while synthesis runs on one thread, and are done before placement.
# Early sign-off reads only the stitched database and runs beside the placed reports.
CI_LOGS = $(BUILD)/logs/ci
CI_FLOW_THREADS ?= 12
CI_FUNCTION_THREADS ?= 6
CI_EARLY_THREADS ?= 4

# $(1) lane, $(2) make targets and settings
ci_lane = ( start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
	  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  touch $(CI_LOGS)/$(1).failed; \
	  echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$(1).log"; \
	  exit 1; \
	fi )

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(call ci_lane,tests,model-test unit-test) & tests=$$!; \
	$(call ci_lane,function,bench-mutants SIGNOFF_THREADS=$(CI_FUNCTION_THREADS)) & bench=$$!; \
	( $(call ci_lane,flow,flow-stitch FLOW_THREADS=$(CI_FLOW_THREADS)) || exit 1; \
	  $(call ci_lane,floorplan,ci-flow FLOW_THREADS=$(CI_FLOW_THREADS)) & floorplan=$$!; \
	  $(call ci_lane,early,early SIGNOFF_THREADS=$(CI_EARLY_THREADS)); early=$$?; \
	  wait $$floorplan && exit $$early ) & flow=$$!; \
	status=0; \
	for lane in $$tests $$bench $$flow; do wait $$lane || status=1; done; \
	for marker in $(CI_LOGS)/*.failed; do \
	  test -e "$$marker" || continue; \
	  log=$${marker%.failed}.log; \
	  echo; echo "==== $$log"; cat "$$log"; \
	done; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min, $$(test $$status -eq 0 && echo PASS || echo FAIL)"; \
	exit $$status

# Project checks that sign-off does not make
scanshift: place
	bash tests/scanshift/run.sh $(FLOW_DIR)/5_place.odb

fourstate: synth
	bash tests/fourstate/run.sh $(FLOW_DIR)/1_synth.v

own-checks: final
	bash scripts/own_checks.sh $(FLOW_DIR)

# Everything from the RTL to GDS and the views, then sign-off and the project's own checks,
# side by side, each to its own log.
# SIGNOFF_RECORD = --record adds the run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: layout views
	@mkdir -p $(BUILD)/logs; status=0; \
	bash scripts/own_checks.sh $(FLOW_DIR) > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full $(SIGNOFF_RECORD) \
	  2>&1 | tee $(BUILD)/logs/signoff.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	wait $$own || status=1; cat $(BUILD)/logs/own_checks.log; \
	echo; grep "^SIGNOFF" $(BUILD)/logs/signoff.log | tail -1; grep "^own checks" $(BUILD)/logs/own_checks.log; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status
