# Aarau-RIC build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF := signoff
export TMPDIR := /tmp

-include $(sort $(wildcard mk/*.mk))

.PHONY: help cases cases-check bench bench-ric_antenna bench-aarau_ric reset-sim defects early early-ric_antenna \
  early-aarau_ric ci ci-flow ci-check-floorplan ci-partition-views ci-early-aarau_ric ci-check-floorplan-aarau_ric

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        front-end sign-off (lock, design, bench, coverage, mutants) at both levels"
	@echo "make reset-sim    four-state reset simulation of the whole RTL (Icarus)"
	@echo "make defects      directed tests of the aggressor path, resets, strobes and assertions"
	@echo "make early        early sign-off of both levels (partition placed, top synthesized)"
	@echo "make scan-sim     scan shift simulation through every chain (self-test, partition)"
	@echo "make own-checks   the project's own checks on what is built"
	@echo "make signoff      every level to GDS, the sign-off command and the own checks"
	@echo "make handoff      GDS, netlists, constraints, views, SPEF and crossing report for integration"
	@echo "make ci           what continuous integration runs"

# reference model and bench data
cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# front-end sign-off
bench: bench-ric_antenna bench-aarau_ric

bench-ric_antenna bench-aarau_ric: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.bench

# no control output unknown after the resets at their minimum length
reset-sim:
	bash scripts/reset_sim.sh

# directed tests at the top's ports
defects:
	bash tests/defects/aggressor/run.sh
	bash tests/defects/control/run.sh

# early sign-off: constraints and taps before routing
early: early-ric_antenna early-aarau_ric

early-ric_antenna: ric_antenna-gp
	$(SIGNOFF) run signoff/ric_antenna.toml --early $(BUILD)/ric_antenna/results/asap7/ric_antenna/base/3_3_place_gp.odb

early-aarau_ric: aarau_ric-synth
	$(SIGNOFF) run signoff/aarau_ric.toml --early $(BUILD)/aarau_ric/results/asap7/aarau_ric/base/1_2_yosys.v

# continuous integration
# CI holds the partition's floorplan to its targets after global placement and
# synthesizes the top on views written from that database, so the partition's
# timing repair and detailed placement stay out of it. The top is not placed,
# so its channels and keep-out are checked on the core that its synthesis
# gives. The views are estimates
# for the top's early sign-off only, and go to a folder of their own so that a
# working build keeps the routed partition's views.
RA_GP_VIEWS := $(RA_WORK)/views_gp

ci: cases-check reset-sim bench defects ci-flow

# The flow's own stages must run one at a time, so its make gets -j1.
ci-flow:
	$(MAKE) -j1 ci-check-floorplan early-ric_antenna ci-early-aarau_ric ci-check-floorplan-aarau_ric

ci-check-floorplan: ric_antenna-gp
	cd $(RA_WORK) && timeout 10m openroad -exit -no_init -python $(CURDIR)/scripts/check_floorplan.py \
	  --odb $(abspath $(RA_RESULTS))/3_3_place_gp.odb --config $(RA_CONFIG) \
	  --utilization 58 --tolerance 3 --aspect 2 --max-layer M6 --chains 3 \
	  --pins 'clk_*,rst_*,ref_*,tap_*,snap_*,cfg_*,stat_tap_switch,scan_*=E' \
	  --pins 'rx_*,tx_*,stat_est_missing=S'

ci-partition-views: RA_VIEWS := $(RA_GP_VIEWS)
ci-partition-views: ric_antenna-gp
	$(call ra_views,3_3_place_gp)

# A views folder named other than the default is taken as it is, so the top's
# synthesis does not ask for the partition's detailed placement.
ci-early-aarau_ric: ci-partition-views
	$(MAKE) -j1 AR_EARLY_VIEWS=./$(RA_GP_VIEWS) aarau_ric-synth
	$(SIGNOFF) run signoff/aarau_ric.toml --early $(BUILD)/aarau_ric/results/asap7/aarau_ric/base/1_2_yosys.v

ci-check-floorplan-aarau_ric: ci-partition-views
	$(MAKE) -j1 AR_EARLY_VIEWS=./$(RA_GP_VIEWS) aarau_ric-check-settings
