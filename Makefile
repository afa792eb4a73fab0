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

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early

# Landing check
ci: model-test unit-test bench-mutants ci-flow early

# Project checks that sign-off does not make
scanshift: place
	bash tests/scanshift/run.sh $(FLOW_DIR)/5_place.odb

fourstate: synth
	bash tests/fourstate/run.sh $(FLOW_DIR)/1_synth.v

own-checks: final
	bash scripts/own_checks.sh $(FLOW_DIR)

# Everything from the RTL to GDS and the views, then sign-off and the project's own checks.
# SIGNOFF_RECORD = --record adds the run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff: layout views
	@mkdir -p $(BUILD)/logs; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full $(SIGNOFF_RECORD) \
	  2>&1 | tee $(BUILD)/logs/signoff.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	bash scripts/own_checks.sh $(FLOW_DIR) 2>&1 | tee $(BUILD)/logs/own_checks.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	echo; grep "^SIGNOFF" $(BUILD)/logs/signoff.log | tail -1; grep "^own checks" $(BUILD)/logs/own_checks.log; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status
