# Aarau-RIC build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF := signoff
export TMPDIR := /tmp

-include $(sort $(wildcard mk/*.mk))

.PHONY: help cases cases-check bench reset-sim early early-ric_antenna early-aarau_ric ci

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        front-end sign-off (lock, design, bench, mutants) at both levels"
	@echo "make reset-sim    four-state reset simulation of the whole RTL (Icarus)"
	@echo "make early        early sign-off of both levels (partition placed, top synthesized)"
	@echo "make ci           what continuous integration runs"

# reference model and bench data
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# front-end sign-off
bench:
	$(SIGNOFF) run signoff/ric_antenna.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ric_antenna.bench
	$(SIGNOFF) run signoff/aarau_ric.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/aarau_ric.bench

# no control output unknown after the resets at their minimum length
reset-sim:
	bash scripts/reset_sim.sh

# early sign-off: constraints and taps before routing
early: early-ric_antenna early-aarau_ric

early-ric_antenna: ric_antenna-gp
	$(SIGNOFF) run signoff/ric_antenna.toml --early $(BUILD)/ric_antenna/results/asap7/ric_antenna/base/3_3_place_gp.odb

early-aarau_ric: aarau_ric-synth
	$(SIGNOFF) run signoff/aarau_ric.toml --early $(BUILD)/aarau_ric/results/asap7/aarau_ric/base/1_2_yosys.v

# continuous integration
ci: cases-check bench reset-sim ric_antenna-gp ric_antenna-check-floorplan early
