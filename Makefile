# Sylvanite-SB build and checks, run from the repository root.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF_CONFIG := signoff/sylvanite_sb.toml

.PHONY: help bench mutants coverage function early ci signoff model

help:
	@echo "make bench      testbench runs through signoff (lock, design, bench)"
	@echo "make function   bench, coverage and mutants through signoff"
	@echo "make model      Murphi protocol models (not in CI)"
	@echo "make synth floorplan place   flow stages (build/flow)"
	@echo "make early      signoff --early on the placed database"
	@echo "make ci         what CI runs"

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

include flow/flow.mk
include model/model.mk
