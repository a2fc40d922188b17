# Clock insertion by segment on the final top database, flat at SS

CLOCK_BUDGET_CORNER ?= SS
CLOCK_BUDGET_TOP_RUN := $(BUILD)/signoff/aarau_ric
CLOCK_BUDGET_BLOCK_RUN := $(BUILD)/signoff/ric_antenna
# A database built before a change to the SDC needs the SDC it was built with.
CLOCK_BUDGET_SDC ?= constraints/aarau_ric/func.sdc

.PHONY: clock-budget

# The flat session reads each level's sign-off output, as clock_report.py
# does, and the database gives the lengths between stages.
clock-budget:
	mkdir -p $(OWN_WORK)
	python3 scripts/clock_budget.py --odb $(AR_FINAL)/6_final.odb \
	  --spef $(CLOCK_BUDGET_TOP_RUN)/parasitics/$(CLOCK_BUDGET_CORNER).spef --corner $(CLOCK_BUDGET_CORNER) \
	  --flat --top-run $(CLOCK_BUDGET_TOP_RUN) --block-run $(CLOCK_BUDGET_BLOCK_RUN) --views $(AR_VIEWS) \
	  --sdc $(CLOCK_BUDGET_SDC) --work $(OWN_WORK) --report $(OWN_WORK)/clock_budget.txt 2>&1 | tee $(OWN_WORK)/clock_budget.log
