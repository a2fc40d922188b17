# aarau_ric top level: ORFS stages on the partition's views, and checks

AR_WORK := $(BUILD)/aarau_ric
AR_RESULTS := $(AR_WORK)/results/asap7/aarau_ric/base
AR_LOGS := $(AR_WORK)/logs/asap7/aarau_ric/base
AR_CONFIG := $(CURDIR)/flow/aarau_ric/config.mk
AR_TIMEOUT ?= 5h

# The partition's views. The top is synthesized, placed and given its trees on
# the early views from the partition's clock-tree database, and routed on the
# final views from its repaired route, whose abstract replaces the early one
# in the database before global routing (abstract.tcl). The liberty is read
# at every stage, so the final timing holds from global routing on.
AR_VIEWS ?= $(BUILD)/ric_antenna/views
AR_EARLY_VIEWS ?= $(BUILD)/ric_antenna/views_cts
ar_view_files = $(1)/ric_antenna.lef $(1)/ric_antenna_slow.lib $(1)/ric_antenna_fast.lib $(1)/ric_antenna_typical.lib
AR_VIEW_FILES := $(call ar_view_files,$(AR_VIEWS))
AR_EARLY_VIEW_FILES := $(call ar_view_files,$(AR_EARLY_VIEWS))

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin and must stay out of the netlist.
AR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every stage runs on 4 threads, global routing on 8, and detailed routing
# and the ECO rounds on 12 (a round's detailed route peaked at 33 GB of the
# machine's 47 on run aarau_ric_r14, its first pass 8 minutes against 12.6
# on 8 threads). The second argument names the partition's views,
# the final ones by default.
ar_orfs = mkdir -p $(AR_WORK) && cd $(AR_WORK) && timeout $(AR_TIMEOUT) \
  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(AR_CONFIG) \
  NUM_CORES=$(1) DONT_USE_CELLS='$(AR_DONT_USE)' RIC_PARTITION_VIEWS=$(abspath $(if $(2),$(2),$(AR_VIEWS)))
AR_ORFS = $(call ar_orfs,4)
AR_EARLY_ORFS = $(call ar_orfs,4,$(AR_EARLY_VIEWS))

AR_RTL := $(wildcard rtl/*.sv)

.PHONY: aarau_ric-synth aarau_ric-place aarau_ric-cts aarau_ric-route aarau_ric-eco aarau_ric-names aarau_ric-check aarau_ric-check-settings aarau_ric-picture aarau_ric-routed-picture aarau_ric-unit-picture \
  aarau_ric-placed-timing aarau_ric-clock-report aarau_ric-place-congestion aarau_ric-early aarau_ric-bumps aarau_ric-signoff

# synthesis, with the partitions as black boxes
aarau_ric-synth: $(AR_RESULTS)/1_synth.odb

# The database carries the partition's LEF, so new views mean a new synthesis.
# Views in a folder of another name (continuous integration's) must exist.
$(AR_RESULTS)/1_synth.odb: $(AR_RTL) constraints/aarau_ric/func.sdc flow/aarau_ric/config.mk flow/aarau_ric/synth_processes.tcl $(AR_EARLY_VIEW_FILES)
	$(AR_EARLY_ORFS) synth

# core from the synthesized cell area
AR_MIDDLE_CHANNEL_MAX ?= 12.0

$(AR_WORK)/core.mk: $(AR_RESULTS)/1_synth.odb flow/aarau_ric/core.tcl signoff/aarau_ric.limits.toml
	cd $(AR_WORK) && RIC_ODB=$(abspath $(AR_RESULTS))/1_synth.odb RIC_CORE_MK=$(abspath $@) \
	  RIC_LIMITS=$(CURDIR)/signoff/aarau_ric.limits.toml RIC_MIDDLE_CHANNEL_MAX=$(AR_MIDDLE_CHANNEL_MAX) \
	  timeout 10m openroad -exit -no_init $(CURDIR)/flow/aarau_ric/core.tcl

# floorplan through detailed placement
aarau_ric-place: $(AR_RESULTS)/3_place.odb

# Only the scripts of these stages count, so that a change to the clock tree
# hooks does not place the design again.
AR_PLACE_SCRIPTS := $(addprefix flow/aarau_ric/,floorplan.tcl pins.tcl pins_off_straps.tcl pdn.tcl edge_guard.tcl scan_swap.tcl scan_stitch.tcl)
AR_CTS_SCRIPTS := $(addprefix flow/aarau_ric/,setrc.tcl clock_trunks.tcl post_cts.tcl hold_fast.tcl hold_shift.tcl shift_ports.tcl)
AR_ROUTE_SCRIPTS := $(addprefix flow/aarau_ric/,abstract.tcl final_rc.tcl)

$(AR_RESULTS)/3_place.odb: $(AR_WORK)/core.mk $(AR_PLACE_SCRIPTS)
	$(AR_EARLY_ORFS) do-floorplan do-place do-3_place.sdc

# clock trees and timing repair after them
aarau_ric-cts: $(AR_RESULTS)/4_cts.odb

$(AR_RESULTS)/4_cts.odb: $(AR_RESULTS)/3_place.odb $(AR_CTS_SCRIPTS)
	$(AR_EARLY_ORFS) do-cts
	$(AR_EARLY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold_fast
	$(AR_EARLY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/hold_shift.tcl RUN_LOG_NAME_STEM=4_3_hold_shift

# route, final report and GDS
# CUGR routes globally with congestion allowed, and the detailed router takes the rest.
aarau_ric-route: $(AR_RESULTS)/6_final.gds

# AR_ROUTE_LAST_PASS stops the detailed router after that pass (the first is
# pass 0) and skips the antenna repair after it, for a first route that must
# reach GDS in time.
AR_ROUTE_LAST_PASS ?=
AR_ROUTE_LIMIT := $(if $(AR_ROUTE_LAST_PASS),DETAILED_ROUTE_END_ITERATION=$(AR_ROUTE_LAST_PASS) SKIP_ANTENNA_REPAIR_POST_DRT=1)

$(AR_RESULTS)/6_final.gds: $(AR_RESULTS)/4_cts.odb $(AR_ROUTE_SCRIPTS) $(AR_VIEW_FILES)
	$(AR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/abstract.tcl RUN_LOG_NAME_STEM=4_4_abstract
	$(call ar_orfs,8) do-5_1_grt
	$(call ar_orfs,12) $(AR_ROUTE_LIMIT) do-5_2_route
	$(AR_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ECO rounds on the routed top, as the flow variants eco_ROUND, each from the
# one before: slew, capacitance and setup at SS (design), then hold at FF in
# func (hold) and in shift (shift, then shift_ss at SS), and a route round
# for what their routes left. A clock round (west and east pins off the
# M6 straps, long clock branches split) can be named in AR_ECO_ROUNDS, but is
# not run by default, since its split of a clk_d4 branch on run aarau_ric_eco1
# put the fronthaul registers 273 ps late at FF. Each loads one corner, repairs with every
# other cell locked and routes the touched nets again. The last round's
# database goes to the variant eco, where the scan port buffers of a route
# placed before scan_stitch.tcl named them without brackets are renamed
# (names.tcl), the database is read again from its DEF with the final
# partition LEF alone (refresh_abstract.tcl), and the flow's final report and
# GDS run. A detailed route on
# the routed database can stop with DRT-1231 on a pin whose net the repair
# did not touch: the pins it names are kept, and the next try routes their
# nets again as well.
# A round's name is its repair, with a digit where a repair comes twice
# (design2 is a second design round in a variant of its own), and _ss or _ff
# where it loads another corner than its repair's own (shift_ss is a shift
# hold round at SS). On run
# aarau_ric_r11 the design round's repair read +1.9 ps on its estimate of the
# nets it made, but -74.9 ps once routed and extracted (long repeater chains
# route with detours), with 25 router violations left; a second design round
# on that extraction took it to -15.0 ps and 1 violation. A shift round at
# FF left run aarau_ric_r12's shift hold at -31.8 ps at SS; on run
# aarau_ric_r13 a shift round at SS after it took -23.3 to -1.8 ps. The route
# round tears up and routes again the nets of the previous round's router
# violations, and is skipped when there are none (r12's shift round had
# stopped with 19, 4 of them shorts). It also moves signal pins closer
# than the floorplan check's limit to an obstruction on their layer
# (eco_pins.tcl), which a floorplan placed with pins.tcl's margin does not
# have. A place round moves the cells of the
# failing setup paths towards their pins before a design repair: on r13's
# route the worst path ran four times across an SRAM pair, and a place round
# took setup from -87.5 to -1.6 ps after its route (run aarau_ric_r14). A
# ports round clocks clk_root's port registers one buffer ahead of their tap
# (eco_port_clock.tcl), moves leaf clock buffers far from their registers
# to them, and repairs hold at FF, in place of the hold round. A place round
# is a design round with the moves first. The release run of 7adfa9b (run
# aarau_ric_r15, design place ports shift shift_ss route) ended at -93.7 ps
# at SS after its place round, since no later round repairs setup, so a
# second design round follows the place round. A slew round (drivers of the
# nets over the slew limit one size up, at SS) comes before the hold rounds,
# which then time the new sizes. The functional hold repairs at FF keep a
# setup guard (eco.tcl), since on run aarau_ric_r17 the ports round took
# setup at SS from +4.9 to -145.3 ps.
AR_ECO_ROUNDS ?= design place design2 slew ports shift shift_ss route
# A later round can start from an earlier round's variant.
AR_ECO_FROM ?= base
# In the clock round on run aarau_ric_r6 the router's passes fell 494, 92,
# 70, 64, 64, 59, 59 (13 minutes for the first, 4 to 7 for each later one),
# the last being the route's old shorts. On run aarau_ric_r9 the design
# round's three passes left 16 violations, two of them M2 shorts that failed
# LVS, so a round stops after pass 5.
AR_ECO_ROUTE_PASSES ?= 5
AR_ECO_TRIES ?= 3
# The place round moves the combinational cells of the setup paths with
# slack below this (ns) towards their pins (eco.tcl).
AR_ECO_PLACE_SLACK ?= 0.015
# The ports round moves a leaf clock buffer whose registers' centre lies
# farther than this (um) to that centre (eco_port_clock.tcl).
AR_ECO_LEAF_DISTANCE ?= 15
# Hold repair margin (ps) of the hold rounds at FF, and of those at SS. On
# run aarau_ric_r17 each hold round's repair closed its estimate to +10.0
# ps, and its route and extraction read -12.8 ps (ports, FF), -5.8 ps
# (shift, FF) and -21.0 ps (shift_ss, SS, the DFE inputs); the later
# rounds' buffers took FF's functional hold to +8.0 ps and shift hold to
# +0.3 ps. With 35 ps at FF the ports round's repair found 14,901 endpoints
# to mend on r17's design2 database, against 945 with 10.
AR_ECO_HOLD_MARGIN ?= 10
AR_ECO_HOLD_MARGIN_SS ?= 35
# Setup guard of the functional hold repair at FF (eco.tcl): the data cells'
# late delays scaled by threshold voltage (and the partition's) so that FF's
# setup slack stands for SS's, and the setup slack (ps) that the hold repair
# keeps on that scale.
AR_ECO_SETUP_SCALES ?= L:2.0 R:2.15 SL:1.8 ric_antenna:1.9
AR_ECO_SETUP_MARGIN ?= 0
# The route round moves signal pins closer than this (um) to an obstruction
# on their layer (eco_pins.tcl); it is the floorplan check's limit.
AR_ECO_PIN_CLEARANCE ?= 0.1
# Threads of an ECO round (its detailed route).
AR_ECO_THREADS ?= 12
# A trial stops each round after its placement (no route, no database).
AR_ECO_STOP_AFTER_PLACE ?=
AR_ECO_RESULTS := $(AR_WORK)/results/asap7/aarau_ric/eco
# The hand-off and the sign-off take the last ECO round's database
# (AR_FINAL=$(AR_RESULTS) gives the route's).
AR_FINAL ?= $(AR_ECO_RESULTS)

aarau_ric-eco: $(AR_ECO_RESULTS)/6_final.gds

$(AR_ECO_RESULTS)/6_final.gds: $(AR_RESULTS)/6_final.gds flow/aarau_ric/names.tcl flow/aarau_ric/refresh_abstract.tcl flow/aarau_ric/eco.tcl flow/aarau_ric/spef_without.awk flow/aarau_ric/eco_port_clock.tcl flow/aarau_ric/eco_clock.tcl flow/aarau_ric/pins_off_straps.tcl flow/aarau_ric/shift_ports.tcl flow/aarau_ric/eco_pins.tcl
	from=$(AR_ECO_FROM); \
	for round in $(AR_ECO_ROUNDS); do \
	  variant=eco_$$round; \
	  base=$${round%%_*}; \
	  repair=$${base%%[0-9]*}; \
	  dir=$(AR_WORK)/results/asap7/aarau_ric/$$variant; \
	  logs=$(AR_WORK)/logs/asap7/aarau_ric/$$variant; \
	  corner=$$(case $$round in *_ss) echo slow;; *_ff) echo fast;; *) case $$repair in hold|shift|ports) echo fast;; *) echo slow;; esac;; esac); \
	  previous=$(AR_WORK)/reports/asap7/aarau_ric/$$from/6_0_eco_route_drc.rpt; \
	  if [ $$repair = route ] && [ -f $$previous ] && ! grep -q 'violation type' $$previous; then \
	    echo "ECO round $$round: not run, the route of $$from has no violation"; continue; \
	  fi; \
	  mkdir -p $$dir; \
	  rm -f $$dir/eco_reroute_pins.txt $$dir/6_1_fill.odb $$dir/6_eco.spef; \
	  for try in $$(seq $(AR_ECO_TRIES)); do \
	    status=0; \
	    ( $(call ar_orfs,$(AR_ECO_THREADS)) FLOW_VARIANT=$$variant RIC_ECO_FROM=$$from RIC_ECO_REPAIR=$$repair RIC_ECO_CORNER=$$corner \
	      RIC_ECO_ROUTE_PASSES=$(AR_ECO_ROUTE_PASSES) RIC_ECO_PLACE_SLACK=$(AR_ECO_PLACE_SLACK) RIC_ECO_LEAF_DISTANCE=$(AR_ECO_LEAF_DISTANCE) \
	      RIC_ECO_HOLD_MARGIN=$$(if [ $$corner = slow ]; then echo $(AR_ECO_HOLD_MARGIN_SS); else echo $(AR_ECO_HOLD_MARGIN); fi) RIC_ECO_SETUP_SCALES='$(AR_ECO_SETUP_SCALES)' RIC_ECO_SETUP_MARGIN=$(AR_ECO_SETUP_MARGIN) \
	      RIC_ECO_PIN_CLEARANCE=$(AR_ECO_PIN_CLEARANCE) \
	      $(if $(AR_ECO_STOP_AFTER_PLACE),RIC_ECO_STOP_AFTER_PLACE=1) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/eco.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_$$try ) || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$logs/6_0_eco_$$try.log); \
	    if [ -z "$$pins" ]; then exit 1; fi; \
	    echo "$$pins" >> $$dir/eco_reroute_pins.txt; \
	  done; \
	  test -s $$dir/6_1_fill.odb; \
	  from=$$variant; \
	done; \
	mkdir -p $(AR_ECO_RESULTS); \
	cp $(AR_WORK)/results/asap7/aarau_ric/$$from/6_1_fill.odb $(AR_ECO_RESULTS)/
	cp $(AR_RESULTS)/6_1_fill.sdc $(AR_RESULTS)/6_final.sdc $(AR_ECO_RESULTS)/
	$(AR_ORFS) FLOW_VARIANT=eco RIC_NAMES_FROM=eco RIC_NAMES_FILE=6_1_fill run \
	  RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/names.tcl RUN_LOG_NAME_STEM=6_0_names
	for step in write read; do \
	  ( $(AR_ORFS) FLOW_VARIANT=eco RIC_REFRESH_FILE=6_1_fill RIC_REFRESH_STEP=$$step run \
	    RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/refresh_abstract.tcl RUN_LOG_NAME_STEM=6_0_refresh_$$step ) || exit 1; \
	done
	$(AR_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# A routed database placed before the scan port buffers lost their brackets
# gets them renamed in the flow variant names (GDS copied, nothing else
# changes), for the sign-off's power and IR runs: signoff run ... -D
# variant=names.
AR_NAMES_RESULTS := $(AR_WORK)/results/asap7/aarau_ric/names

aarau_ric-names: $(AR_RESULTS)/6_final.gds flow/aarau_ric/names.tcl
	mkdir -p $(AR_NAMES_RESULTS)
	$(AR_ORFS) FLOW_VARIANT=names RIC_NAMES_FROM=base run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/names.tcl RUN_LOG_NAME_STEM=6_names
	cp $(AR_RESULTS)/6_final.gds $(AR_NAMES_RESULTS)/

# floorplan targets on the final database
# The keep-out comes from the derived core in core.mk, which must keep the
# aspect at 1.2 or below, and the die must match that core. The keep-out
# must hold no cell and no wire, via, pin or supply shape on M1 to M7, and
# every channel between two facing partitions is at most 12 um. The layer
# rule holds signal nets and signal pins to M7. The supply grid's M8 and M9
# straps cross the keep-out and carry the bumps, so VDD and VSS are left out
# of that rule by the script. The chain rule is not applied here, because the
# top's flops are clocked through the clock muxes, which the script's domain
# trace does not pass. The stitch script reports each chain instead.
AR_MAX_ASPECT := 1.2
AR_MAX_CHANNEL := 12
AR_KEEPOUT := 40
AR_KEEPOUT_LAYERS := M1,M2,M3,M4,M5,M6,M7
# AR_CHECK_ODB=... checks another database, and AR_CHECK_ROUTED= one that is
# not routed yet.
AR_CHECK_ODB ?= $(AR_FINAL)/6_final.odb
AR_CHECK_ROUTED ?= --routed

aarau_ric-check: $(AR_CHECK_ODB)
	set -- $$(sed -n 's/^export DIE_AREA = //p' $(AR_WORK)/core.mk); \
	test $$# -eq 4 || { echo "FAIL no DIE_AREA in $(AR_WORK)/core.mk"; exit 1; }; \
	keepout=$$(awk -v w=$$3 -v h=$$4 -v k=$(AR_KEEPOUT) 'BEGIN { printf "%.3f,%.3f,%.3f,%.3f", w - k, h - k, w, h }'); \
	aspect=$$(awk -v w=$$3 -v h=$$4 'BEGIN { printf "%.4f", w / h }'); \
	awk -v w=$$3 -v h=$$4 -v limit=$(AR_MAX_ASPECT) 'BEGIN { a = w > h ? w / h : h / w; \
	  printf "%s core %s x %s um, aspect %.3f, limit %s\n", a <= limit ? "ok  " : "FAIL", w, h, a, limit; exit a > limit }' && \
	cd $(AR_WORK) && timeout 10m openroad -exit -no_init -python $(CURDIR)/scripts/check_floorplan.py \
	  --odb $(abspath $(AR_CHECK_ODB)) --config $(AR_CONFIG) $(AR_CHECK_ROUTED) \
	  --utilization 52 --tolerance 3 --aspect $$aspect --max-layer M7 --pin-clearance 0.1 \
	  --keepout $$keepout --keepout-layers $(AR_KEEPOUT_LAYERS) --max-channel $(AR_MAX_CHANNEL) \
	  --macro u_ant0=R0 --macro u_ant1=MY --macro u_ant2=MX --macro u_ant3=R180 \
	  --pins 'clk_root,pclk,scan_clk,rst_n,presetn,sync_in,phase_d2,phase_d4=N' \
	  --pins 'dfe_*=W' --pins 'fh_*=E' --pins 'agg_*,apb_*,scan_mode,scan_en,scan_in*,scan_out*=S'

# the same targets on the settings alone, from the derived core and the
# partition's abstract, then on the stand-in values that config.mk gives
# before core.mk exists
AR_SETTINGS_LEF ?= $(AR_EARLY_VIEWS)/ric_antenna.lef

aarau_ric-check-settings: $(AR_WORK)/core.mk
	python3 scripts/check_floorplan.py --settings $(AR_WORK)/core.mk --settings $(AR_CONFIG) \
	  --partition-lef $(AR_SETTINGS_LEF) --max-channel $(AR_MAX_CHANNEL) --keepout-size $(AR_KEEPOUT)
	python3 scripts/check_floorplan.py --settings $(AR_CONFIG) \
	  --partition-lef $(AR_SETTINGS_LEF) --max-channel $(AR_MAX_CHANNEL) --keepout-size $(AR_KEEPOUT)

# picture of the placed design for the run records
# The GUI's save_image fails here, so KLayout draws the DEF.
AR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
AR_PICTURE_LEFS := $(AR_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(AR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(AR_LEF_DIR)/fakeram_256x128.lef $(AR_LEF_DIR)/fakeram_256x64.lef $(abspath $(AR_VIEWS))/ric_antenna.lef

aarau_ric-picture: $(AR_RESULTS)/3_place.odb
	mkdir -p runs/aarau_ric
	RIC_ODB=$(abspath $<) RIC_DEF=$(abspath $(AR_WORK))/picture.def \
	  timeout 10m openroad -exit -no_init $(CURDIR)/flow/aarau_ric/picture.tcl
	RIC_DEF=$(abspath $(AR_WORK))/picture.def RIC_LEFS='$(AR_PICTURE_LEFS)' RIC_PICTURE=$(CURDIR)/runs/aarau_ric/placed.png \
	  timeout 10m klayout -zz -r $(CURDIR)/flow/aarau_ric/picture.py

# picture of the routed design, with its upper wires
# the routed picture is of the route; AR_ROUTED_ODB=$(AR_FINAL)/6_final.odb
# draws the last ECO round's database
AR_ROUTED_ODB ?= $(AR_RESULTS)/6_final.odb
AR_ROUTED_PICTURE ?= runs/aarau_ric/routed.png

aarau_ric-routed-picture: $(AR_ROUTED_ODB)
	mkdir -p runs/aarau_ric
	RIC_ODB=$(abspath $<) RIC_DEF=$(abspath $(AR_WORK))/routed_picture.def \
	  timeout 10m openroad -exit -no_init $(CURDIR)/flow/aarau_ric/picture.tcl
	RIC_DEF=$(abspath $(AR_WORK))/routed_picture.def RIC_LEFS='$(AR_PICTURE_LEFS)' RIC_ROUTING='M6 M7' \
	  RIC_PICTURE=$(abspath $(AR_ROUTED_PICTURE)) timeout 10m klayout -zz -r $(CURDIR)/flow/aarau_ric/picture.py

# picture of the final top with its cells by unit and its clock trunks
aarau_ric-unit-picture: $(AR_FINAL)/6_final.odb
	mkdir -p runs/aarau_ric
	RIC_ODB=$(abspath $<) RIC_DUMP=$(abspath $(AR_WORK))/unit_picture.txt \
	  timeout 10m openroad -exit -no_init $(CURDIR)/flow/aarau_ric/unit_picture.tcl
	python3 scripts/unit_picture.py --dump $(AR_WORK)/unit_picture.txt --out runs/aarau_ric/units.png

# setup at SS on the placed design, per clock
aarau_ric-placed-timing: $(AR_RESULTS)/3_place.odb
	$(AR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/placed_timing.tcl 2>&1 | tee $(abspath $(AR_WORK))/placed_timing.rpt

# insertion, skew and crossing offsets at SS and FF, after the tree or routed
AR_CLOCK_STAGE ?= 6_final

AR_CLOCK_REPORT = $(abspath $(AR_WORK))/clock_report_$(AR_CLOCK_STAGE).rpt

aarau_ric-clock-report:
	rm -f $(AR_CLOCK_REPORT)
	for corner in slow fast; do \
	  export RIC_STAGE=$(AR_CLOCK_STAGE) RIC_CORNER=$$corner; \
	  ( $(AR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/clock_report.tcl ) >>$(AR_CLOCK_REPORT) 2>&1 || exit 1; \
	done
	grep '^ric_\|^tns\|^wns\|^worst' $(AR_CLOCK_REPORT)

# global route of the placed design, read for congestion only
aarau_ric-place-congestion: $(AR_RESULTS)/3_place.odb
	$(AR_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/aarau_ric/place_congestion.tcl 2>&1 | tee $(abspath $(AR_WORK))/place_congestion.log

# supply feed points of the bumps for the sign-off's IR check, from the
# routed grid (signoff/aarau_ric.bumps.toml is committed)
aarau_ric-bumps: $(AR_FINAL)/6_final.odb
	openroad -python -no_splash -no_init -threads 1 -exit scripts/bump_sources.py \
	  --odb $< --out signoff/aarau_ric.bumps.toml

# early sign-off on the placed design, and the whole sign-off once routed
aarau_ric-early: $(AR_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/aarau_ric.toml --early $(abspath $<) --out $(BUILD)/aarau_ric_early

aarau_ric-signoff: $(AR_FINAL)/6_final.gds
	$(SIGNOFF) run signoff/aarau_ric.toml --out $(BUILD)/aarau_ric_signoff
