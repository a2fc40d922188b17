# Full sign-off: both levels to GDS, the sign-off command, simulations, own checks and hand-off

OWN_WORK := $(BUILD)/own
OWN_JOBS ?= 3
OWN_CHECKS := flat_timing crossing_report clock_report slvt_share utilization
OWN_TIMING_ARGS := --work $(OWN_WORK) --jobs $(OWN_JOBS)

.PHONY: signoff own-checks $(addprefix own-,$(OWN_CHECKS))

# Every step runs even when an earlier one fails, and the run fails at the
# end if any step did. Each level is built by a make of its own, because the
# top needs the partition's views as files when its make starts.
signoff:
	@failed=""; \
	step() { name=$$1; shift; echo "== $$name: $$*"; "$$@" || { echo "== $$name: FAIL"; failed="$$failed $$name"; }; }; \
	step ric_antenna-build $(MAKE) ric_antenna-route ric_antenna-views; \
	step aarau_ric-build $(MAKE) aarau_ric-eco; \
	step signoff-ric_antenna $(SIGNOFF) run signoff/ric_antenna.toml --out $(BUILD)/signoff/ric_antenna; \
	step signoff-aarau_ric $(SIGNOFF) run signoff/aarau_ric.toml --out $(BUILD)/signoff/aarau_ric; \
	step reset-sim $(MAKE) reset-sim; \
	step scan-sim $(MAKE) scan-sim; \
	step own-checks $(MAKE) own-checks; \
	step clock-budget $(MAKE) clock-budget; \
	step handoff $(MAKE) handoff; \
	step handoff-check $(MAKE) handoff-check; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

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
