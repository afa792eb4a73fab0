# Jubail-PEQ solver build
SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/peq_solver.toml

.PHONY: all cases model-test unit-test bench bench-mutants early ci signoff clean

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

include flow/flow.mk
