# Full sign-off: both levels to GDS, the sign-off command, simulations, own checks and hand-off

OWN_WORK := $(BUILD)/own
OWN_JOBS ?= 3
OWN_CHECKS := flat_timing crossing_report clock_report slvt_share utilization
OWN_TIMING_ARGS := --work $(OWN_WORK) --jobs $(OWN_JOBS)

.PHONY: signoff release own-checks $(addprefix own-,$(OWN_CHECKS))

# The whole sign-off, in the order and side by side as scripts/signoff_all.sh
# describes; every step runs even when an earlier one fails, and the run
# fails at the end if any step did. 'make release' is the same run with the
# sign-off command's release bars, under which an open item fails.
signoff:
	MAKE='$(MAKE)' BUILD='$(BUILD)' SIGNOFF='$(SIGNOFF)' bash scripts/signoff_all.sh

release:
	MAKE='$(MAKE)' BUILD='$(BUILD)' SIGNOFF='$(SIGNOFF)' SIGNOFF_ARGS=--release bash scripts/signoff_all.sh

# own checks on what is built, all of them even after a failure
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

# The timing checks read each level's sign-off output (final netlist and
# extracted SPEF), the others each level's final database.
own-flat_timing own-crossing_report own-clock_report: own-%:
	mkdir -p $(OWN_WORK)
	python3 scripts/$*.py $(OWN_TIMING_ARGS) 2>&1 | tee $(OWN_WORK)/$*.log

own-slvt_share own-utilization: own-%:
	mkdir -p $(OWN_WORK)
	python3 scripts/$*.py 2>&1 | tee $(OWN_WORK)/$*.log
