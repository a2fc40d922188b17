# Hand-off to chip integration: GDS, netlists, constraints, views, SPEF and the crossing report

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/views

.PHONY: handoff aarau_ric-views

# timing and abstract views of the routed top, one openroad session a corner
aarau_ric-views: $(AR_FINAL)/6_final.gds
	mkdir -p $(HANDOFF_VIEWS)
	rm -f $(HANDOFF_VIEWS)/aarau_ric.lef $(HANDOFF_VIEWS)/aarau_ric_*.lib
	for corner in slow fast typical; do \
	  ( export RIC_CORNER=$$corner RIC_VIEWS=$(abspath $(HANDOFF_VIEWS)); \
	    $(AR_ORFS) FLOW_VARIANT=$(notdir $(AR_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner ); \
	  test -s $(HANDOFF_VIEWS)/aarau_ric_$$corner.lib || { echo "no $$corner view of aarau_ric"; exit 1; }; \
	done
	test -s $(HANDOFF_VIEWS)/aarau_ric.lef

# The top's GDS holds the partition as an empty cell, which the partition's
# own GDS fills here.
handoff: aarau_ric-views ric_antenna-views
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/constraints
	$(PYTHON_EXE) scripts/handoff_gds.py --top $(AR_FINAL)/6_final.gds \
	  --block $(RA_FINAL)/6_final.gds --out $(HANDOFF)/gds/aarau_ric.gds
	cp $(AR_FINAL)/6_final.v $(HANDOFF)/netlist/aarau_ric.v
	cp $(RA_FINAL)/6_final.v $(HANDOFF)/netlist/ric_antenna.v
	cp $(AR_FINAL)/6_final.spef $(HANDOFF)/spef/aarau_ric.spef
	cp $(RA_FINAL)/6_final.spef $(HANDOFF)/spef/ric_antenna.spef
	for level in aarau_ric ric_antenna; do \
	  for mode in func shift; do \
	    cp constraints/$$level/$$mode.sdc $(HANDOFF)/constraints/$${level}_$$mode.sdc; \
	  done; \
	done
	cp $(RA_VIEWS)/ric_antenna.lef $(RA_VIEWS)/ric_antenna_*.lib $(HANDOFF_VIEWS)/
	test -s $(OWN_WORK)/crossing_report.txt || { echo "no crossing report: run make own-checks first"; exit 1; }
	cp $(OWN_WORK)/crossing_report.txt $(HANDOFF)/crossing_report.txt
	ls -l $(HANDOFF) $(HANDOFF)/*
