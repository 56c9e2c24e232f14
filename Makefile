# Sylvanite-SB build and checks, run from the repository root.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF_CONFIG := signoff/sylvanite_sb.toml

.PHONY: help bench mutants coverage function ci signoff

help:
	@echo "make bench      testbench runs through signoff (lock, design, bench)"
	@echo "make function   bench, coverage and mutants through signoff"
	@echo "make model      Murphi protocol models (not in CI)"
	@echo "make synth floorplan place   flow stages (build/flow)"
	@echo "make ci-flow    synthesis to detailed placement, signoff --early and the floorplan check"
	@echo "make ci         what CI runs: bench, coverage, mutants and planted faults through signoff, then ci-flow"
	@echo "make views      A0 final database, GDS, LEF, netlists, SPEF, SDC and Liberty (build/flow/eco2/views)"
	@echo "make signoff    rebuild A0 and B0 to GDS and their views, then signoff and the own checks on both (hours)"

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: 2 passed, 0 failed"

# SIGN-OFF
# Outside CI. A0 is built to its views, B0 on the A0 database just built, and then the
# command and the own checks run on both levels. Every step runs, and the target fails if
# any of them failed.
B0_SIGNOFF_CONFIG := signoff/sylvanite_sb_b0.toml

signoff: views
	@status=0; \
	$(MAKE) --no-print-directory b0-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/sylvanite_sb || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run $(B0_SIGNOFF_CONFIG) --out build/signoff/sylvanite_sb_b0 || status=1; \
	$(MAKE) --no-print-directory checks-b0 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: A0 or B0 failed a step above"; fi; \
	exit $$status

include flow/flow.mk
include model/model.mk
include checks/checks.mk
