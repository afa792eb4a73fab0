# Jubail-PEQ solver build
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/peq_solver.toml
SIGNOFF_THREADS ?= 6
FLOW_THREADS ?= 6

.PHONY: all cases model-test unit-test bench bench-mutants early ci scanshift fourstate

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

include flow/flow.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.odb -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/early

# Landing check
ci: model-test unit-test bench-mutants ci-flow early

# Project checks that sign-off does not make
scanshift: place
	bash tests/scanshift/run.sh $(FLOW_DIR)/5_place.odb

fourstate:
	bash tests/fourstate/run.sh
