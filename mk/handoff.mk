# Hand-off to chip integration: one folder with its manifest, and the check that reads it back

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
AR_HANDOFF_VIEWS := $(AR_WORK)/views

# The runs behind the package, for its manifest and the headers of its SDC.
# The defaults name the runs of the whole 'make signoff' of the mended RTL;
# a package built from other databases gives its run names on the command
# line.
AR_RUN ?= aarau_ric_r18
AR_SIGNOFF_RUN ?= aarau_ric_signoff16
RA_RUN ?= ric_antenna_eco_11
RA_SIGNOFF_RUN ?= ric_antenna_signoff11

# Sign-off output of each level (per-corner SPEF, report.json, ir/, power/)
# and the top's scan shift simulation. The constraints are those that each
# sign-off run read, from the latest commit that has them, unless
# HANDOFF_REV names a commit.
AR_SIGNOFF_OUT ?= $(BUILD)/signoff/aarau_ric
RA_SIGNOFF_OUT ?= $(BUILD)/signoff/ric_antenna
AR_SCAN_SIM ?= $(BUILD)/scan_sim/aarau_ric
HANDOFF_REV ?=

HANDOFF_CORNERS := SS TT FF
handoff_origin = database $(1) (sign-off run $(2))

# netlist with physical-only cells and supplies, from a level's database
handoff_physical = RIC_ODB=$(abspath $(1))/6_final.odb RIC_NETLIST=$(abspath $(HANDOFF))/netlist/$(2)_physical.v \
  timeout 20m openroad -exit -no_init -threads 4 flow/handoff/physical_netlist.tcl >$(HANDOFF_WORK)/physical_$(2).log 2>&1 \
  || { cat $(HANDOFF_WORK)/physical_$(2).log; exit 1; }; test -s $(HANDOFF)/netlist/$(2)_physical.v

.PHONY: handoff handoff-check handoff-check-selftest handoff-doc aarau_ric-views

# timing and abstract views of the routed top, one openroad session a corner
aarau_ric-views: $(AR_HANDOFF_VIEWS)/aarau_ric.lef

$(AR_HANDOFF_VIEWS)/aarau_ric.lef: $(AR_FINAL)/6_final.gds flow/handoff/top_views.tcl
	mkdir -p $(AR_HANDOFF_VIEWS)
	rm -f $(AR_HANDOFF_VIEWS)/aarau_ric.lef $(AR_HANDOFF_VIEWS)/aarau_ric_*.lib
	for corner in slow fast typical; do \
	  ( export RIC_CORNER=$$corner RIC_VIEWS=$(abspath $(AR_HANDOFF_VIEWS)); \
	    $(AR_ORFS) FLOW_VARIANT=$(notdir $(AR_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner ); \
	  test -s $(AR_HANDOFF_VIEWS)/aarau_ric_$$corner.lib || { echo "no $$corner view of aarau_ric"; exit 1; }; \
	done
	test -s $@

# The package is written afresh each time, so that nothing stale stays in it.
# Its SPEF come from the sign-off's own extraction, so each level's sign-off
# report must name the database that the package takes.
handoff: $(AR_HANDOFF_VIEWS)/aarau_ric.lef ric_antenna-views
	python3 scripts/handoff_manifest.py verify \
	  --signoff aarau_ric=$(AR_SIGNOFF_OUT)/report.json --database aarau_ric=$(AR_FINAL)/6_final.odb \
	  --signoff ric_antenna=$(RA_SIGNOFF_OUT)/report.json --database ric_antenna=$(RA_FINAL)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/constraints $(HANDOFF)/views $(HANDOFF)/reports $(HANDOFF_WORK)

# GDS
	$(PYTHON_EXE) scripts/handoff_gds.py --top $(AR_FINAL)/6_final.gds \
	  --block $(RA_FINAL)/6_final.gds --out $(HANDOFF)/gds/aarau_ric.gds
	cp $(RA_FINAL)/6_final.gds $(HANDOFF)/gds/ric_antenna.gds

# netlists
	cp $(AR_FINAL)/6_final.v $(HANDOFF)/netlist/aarau_ric.v
	cp $(RA_FINAL)/6_final.v $(HANDOFF)/netlist/ric_antenna.v
	$(call handoff_physical,$(AR_FINAL),aarau_ric)
	$(call handoff_physical,$(RA_FINAL),ric_antenna)

# parasitics
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(AR_SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/aarau_ric_$$corner.spef; \
	  cp $(RA_SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/ric_antenna_$$corner.spef; \
	done

# abstracts, each Liberty with its mode and corner in a comment line
	cp $(AR_HANDOFF_VIEWS)/aarau_ric.lef $(RA_VIEWS)/ric_antenna.lef $(HANDOFF)/views/
	python3 scripts/handoff_manifest.py liberty --out $(HANDOFF)/views --mode func \
	  --view aarau_ric=$(AR_HANDOFF_VIEWS) --writer aarau_ric="flow/handoff/top_views.tcl, run $(AR_RUN)" \
	  --view ric_antenna=$(RA_VIEWS) --writer ric_antenna="flow/ric_antenna/views.tcl, run $(RA_RUN)"

# constraints, two sta sessions at a time
	for level in aarau_ric ric_antenna; do \
	  for mode in func shift; do echo $$level $$mode; done; \
	done | xargs -P 2 -L 1 sh -c 'case $$0 in \
	    aarau_ric) origin="$(call handoff_origin,$(AR_RUN),$(AR_SIGNOFF_RUN))" signoff=$(AR_SIGNOFF_OUT);; \
	    *) origin="$(call handoff_origin,$(RA_RUN),$(RA_SIGNOFF_RUN))" signoff=$(RA_SIGNOFF_OUT);; esac; \
	  python3 scripts/resolve_sdc.py --level $$0 --mode $$1 --rev "$(HANDOFF_REV)" \
	    --netlist $(HANDOFF)/netlist/$$0.v --spef $(HANDOFF)/spef/$${0}_CORNER.spef --views $(HANDOFF)/views \
	    --signoff $$signoff/report.json --origin "$$origin" \
	    --out $(HANDOFF)/constraints/$${0}_$$1.sdc --work $(HANDOFF_WORK)'

# reports
	test -s $(OWN_WORK)/crossing_report.txt || { echo "no crossing report: run make own-checks first"; exit 1; }
	test -s $(OWN_WORK)/clock_report.log || { echo "no clock report: run make own-checks first"; exit 1; }
	cp $(OWN_WORK)/crossing_report.txt $(OWN_WORK)/clock_report.log $(HANDOFF)/reports/
	python3 scripts/handoff_summary.py --signoff $(AR_SIGNOFF_OUT) --partition-signoff $(RA_SIGNOFF_OUT) \
	  --runs "$(AR_RUN) (sign-off $(AR_SIGNOFF_RUN)), partition $(RA_RUN) (sign-off $(RA_SIGNOFF_RUN))" \
	  --scan-sim $(AR_SCAN_SIM) --stitch-log '$(AR_WORK)/logs/asap7/aarau_ric/base/*.log' \
	  --partition-stitch-log '$(RA_WORK)/logs/asap7/ric_antenna/base/*.log' --out $(HANDOFF)/reports

# manifest
	python3 scripts/handoff_manifest.py write --package $(HANDOFF) \
	  --run "aarau_ric: database $(AR_RUN) ($(AR_FINAL)), sign-off $(AR_SIGNOFF_RUN) ($(AR_SIGNOFF_OUT))" \
	  --run "ric_antenna: database $(RA_RUN) ($(RA_FINAL)), sign-off $(RA_SIGNOFF_RUN) ($(RA_SIGNOFF_OUT))"
	du -sh $(HANDOFF)

# the package read back: ports, GDS cells, timing of every SDC and the checksums
handoff-check:
	$(PYTHON_EXE) scripts/check_package.py --package $(HANDOFF) --work $(HANDOFF_WORK)/check

# The check must fail on a copy with one LEF port renamed and one file changed
# after its checksum was taken. The copy links every other file.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken

handoff-check-selftest:
	rm -rf $(HANDOFF_BROKEN)
	cp -al $(HANDOFF) $(HANDOFF_BROKEN)
	for file in views/ric_antenna.lef reports/crossing_report.txt; do \
	  rm $(HANDOFF_BROKEN)/$$file && cp $(HANDOFF)/$$file $(HANDOFF_BROKEN)/$$file; \
	done
	sed -i 's/^  PIN snap_done$$/  PIN snap_finished/; s/^  END snap_done$$/  END snap_finished/' $(HANDOFF_BROKEN)/views/ric_antenna.lef
	echo "worst slack 0" >> $(HANDOFF_BROKEN)/reports/crossing_report.txt
	status=0; \
	$(PYTHON_EXE) scripts/check_package.py --package $(HANDOFF_BROKEN) --work $(HANDOFF_WORK)/check_broken || status=$$?; \
	test $$status -eq 1 || { echo "handoff-check-selftest: the broken copy gave status $$status, not 1"; exit 1; }
	rm -rf $(HANDOFF_BROKEN)
	@echo "handoff-check-selftest: PASS"

# clock latency and power tables of the integration notes, from the package
handoff-doc:
	python3 scripts/handoff_doc.py --package $(HANDOFF) --doc doc/integration.rst
