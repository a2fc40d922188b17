# Aarau-RIC build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF := signoff
export TMPDIR := /tmp

-include $(sort $(wildcard mk/*.mk))

.PHONY: help cases cases-check bench bench-antenna early ci signoff

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        front-end sign-off (lock, design, bench) at both levels"
	@echo "make ci           what continuous integration runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

# reference model and bench data
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# front-end sign-off
bench:
	$(SIGNOFF) run signoff/ric_antenna.toml --only lock,design,bench --out $(BUILD)/signoff/ric_antenna.bench
	$(SIGNOFF) run signoff/aarau_ric.toml --only lock,design,bench --out $(BUILD)/signoff/aarau_ric.bench
