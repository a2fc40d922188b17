# ric_antenna partition: ORFS stages, views and checks

RA_WORK := $(BUILD)/ric_antenna
RA_RESULTS := $(RA_WORK)/results/asap7/ric_antenna/base
RA_LOGS := $(RA_WORK)/logs/asap7/ric_antenna/base
RA_VIEWS := $(RA_WORK)/views
RA_CONFIG := $(CURDIR)/flow/ric_antenna/config.mk
RA_TIMEOUT ?= 3h

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin and must stay out of the netlist.
RA_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RA_ORFS = mkdir -p $(RA_WORK) && cd $(RA_WORK) && timeout $(RA_TIMEOUT) \
  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(RA_CONFIG) \
  NUM_CORES=6 DONT_USE_CELLS='$(RA_DONT_USE)'

RA_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ric_antenna.json'))['files']))" 2>/dev/null)

.PHONY: ric_antenna-synth ric_antenna-gp ric_antenna-place ric_antenna-cts ric_antenna-route ric_antenna-eco ric_antenna-clocks \
  ric_antenna-views ric_antenna-views-place ric_antenna-views-cts ric_antenna-check-floorplan

# synthesis
ric_antenna-synth: $(RA_RESULTS)/1_synth.odb

$(RA_RESULTS)/1_synth.odb: $(RA_RTL) constraints/ric_antenna/func.sdc flow/ric_antenna/config.mk
	$(RA_ORFS) synth

# floorplan and global placement, then the own check of the tool's reports
ric_antenna-gp: $(RA_WORK)/gp.ok

$(RA_WORK)/gp.ok: $(RA_RESULTS)/1_synth.odb $(addprefix flow/ric_antenna/,floorplan.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl post_gp.tcl setrc.tcl check_gp.py)
	rm -f $@
	$(RA_ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	python3 flow/ric_antenna/check_gp.py --logs $(RA_LOGS)
	touch $@

# detailed placement, from the global placement's database
ric_antenna-place: $(RA_RESULTS)/3_place.odb

$(RA_RESULTS)/3_place.odb: $(RA_WORK)/gp.ok
	$(RA_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, then route, final report and GDS
ric_antenna-route: $(RA_RESULTS)/6_final.gds

ric_antenna-cts: $(RA_RESULTS)/4_cts.odb

$(RA_RESULTS)/4_cts.odb: $(RA_RESULTS)/3_place.odb $(addprefix flow/ric_antenna/,backend.mk post_cts.tcl clock_tree.tcl)
	$(RA_ORFS) do-cts

$(RA_RESULTS)/6_final.gds: $(RA_RESULTS)/4_cts.odb
	$(RA_ORFS) do-route do-finish do-gds

# slew repair on the routed database, as the flow variant eco
# The final report and GDS are the flow's own, run in that variant. A detailed
# route on the routed database can stop with DRT-1231 on a pin whose net the
# repair did not touch: the pins it names are kept, and the next try routes
# their nets again as well.
RA_ECO_RESULTS := $(RA_WORK)/results/asap7/ric_antenna/eco
RA_ECO_LOGS := $(RA_WORK)/logs/asap7/ric_antenna/eco
RA_ECO_TRIES ?= 3
RA_FINAL := $(RA_ECO_RESULTS)

ric_antenna-eco: $(RA_ECO_RESULTS)/6_final.gds

$(RA_ECO_RESULTS)/6_final.gds: $(RA_RESULTS)/6_final.gds flow/ric_antenna/eco.tcl
	mkdir -p $(RA_ECO_RESULTS)
	rm -f $(RA_ECO_RESULTS)/eco_reroute_pins.txt $(RA_ECO_RESULTS)/6_1_fill.odb
	for try in $$(seq $(RA_ECO_TRIES)); do \
	  status=0; \
	  ( $(RA_ORFS) FLOW_VARIANT=eco RIC_ECO_FROM=base run RUN_SCRIPT=$(CURDIR)/flow/ric_antenna/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$try ) || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(RA_ECO_LOGS)/6_0_eco_$$try.log); \
	  if [ -z "$$pins" ]; then exit 1; fi; \
	  echo "$$pins" >> $(RA_ECO_RESULTS)/eco_reroute_pins.txt; \
	done
	test -s $(RA_ECO_RESULTS)/6_1_fill.odb
	cp $(RA_RESULTS)/6_1_fill.sdc $(RA_RESULTS)/6_final.sdc $(RA_ECO_RESULTS)/
	$(RA_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# setup, hold, insertion, skew and crossings of the routed partition, one
# session a corner; a report without its tree or slack lines fails
ric_antenna-clocks: $(RA_ECO_RESULTS)/6_final.gds
	for corner in slow fast; do \
	  ( export RIC_DB=6_final RIC_CORNER=$$corner; \
	    $(RA_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/ric_antenna/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_6_final_$$corner ); \
	  test $$(grep -c '^ric_tree' $(RA_ECO_LOGS)/clocks_6_final_$$corner.log) -eq 3 || { echo "no clock tree figures at $$corner"; exit 1; }; \
	  test $$(grep -c '^ric_clock ' $(RA_ECO_LOGS)/clocks_6_final_$$corner.log) -eq 6 || { echo "no slack figures at $$corner"; exit 1; }; \
	done

# timing and abstract views, one openroad session a corner, from a database
# of the flow variant given second (base by default)
define ra_views
	mkdir -p $(RA_VIEWS)
	rm -f $(RA_VIEWS)/ric_antenna.lef $(RA_VIEWS)/ric_antenna_*.lib
	for corner in slow fast typical; do \
	  ( export RIC_DB=$(1) RIC_CORNER=$$corner RIC_VIEWS=$(abspath $(RA_VIEWS)); \
	    $(RA_ORFS) FLOW_VARIANT=$(if $(2),$(2),base) run RUN_SCRIPT=$(CURDIR)/flow/ric_antenna/views.tcl \
	      RUN_LOG_NAME_STEM=views_$(1)_$$corner ); \
	  test -s $(RA_VIEWS)/ric_antenna_$$corner.lib || { echo "no $$corner view"; exit 1; }; \
	done
	test -s $(RA_VIEWS)/ric_antenna.lef
	python3 flow/ric_antenna/check_views.py --views $(RA_VIEWS)
endef

# The views follow the slew repair's database. RA_VIEWS on the command line
# writes them elsewhere, to compare them before they replace the top's.
ric_antenna-views: $(RA_VIEWS)/ric_antenna.lef

$(RA_VIEWS)/ric_antenna.lef: $(RA_ECO_RESULTS)/6_final.gds flow/ric_antenna/views.tcl
	$(call ra_views,6_final,eco)

ric_antenna-views-place: $(RA_RESULTS)/3_place.odb
	$(call ra_views,3_place)

# Early views from the partition's clock-tree database, in a folder of their
# own: the top is synthesized, placed and given its trees on them while the
# partition routes, and takes the final views from global routing on.
RA_CTS_VIEWS := $(RA_WORK)/views_cts

ric_antenna-views-cts: $(RA_CTS_VIEWS)/ric_antenna.lef

$(RA_CTS_VIEWS)/ric_antenna.lef: RA_VIEWS := $(RA_CTS_VIEWS)
$(RA_CTS_VIEWS)/ric_antenna.lef: $(RA_RESULTS)/4_cts.odb flow/ric_antenna/views.tcl
	$(call ra_views,4_cts)

# floorplan and scan targets on the placed design
ric_antenna-check-floorplan: $(RA_RESULTS)/3_place.odb
	cd $(RA_WORK) && timeout 10m openroad -exit -no_init -python $(CURDIR)/scripts/check_floorplan.py \
	  --odb $(abspath $(RA_RESULTS))/3_place.odb --config $(RA_CONFIG) \
	  --utilization 58 --tolerance 3 --aspect 2 --max-layer M6 --chains 3 \
	  --pins 'clk_*,rst_*,ref_*,tap_*,snap_*,cfg_*,stat_tap_switch,scan_*=E' \
	  --pins 'rx_*,tx_*,stat_est_missing=S'
