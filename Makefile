# Sylvanite-SB build and checks, run from the repository root.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF_CONFIG := signoff/sylvanite_sb.toml

.PHONY: help bench mutants coverage function ci

help:
	@echo "make bench      testbench runs through signoff (lock, design, bench)"
	@echo "make function   bench, coverage and mutants through signoff"
	@echo "make model      Murphi protocol models (not in CI)"
	@echo "make synth floorplan place   flow stages (build/flow)"
	@echo "make ci-flow    synthesis to detailed placement, signoff --early and the floorplan check"
	@echo "make ci         what CI runs: bench and mutants through signoff, then ci-flow"

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# CI
# Each step stops the run on failure. The last line counts the steps for the CI log.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci_function
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: 2 passed, 0 failed"

include flow/flow.mk
include model/model.mk
