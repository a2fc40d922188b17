# aarau_ric on ASAP7, run by mk/aarau_ric.mk inside build/aarau_ric
RIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RIC_FLOW := $(RIC_ROOT)/flow/aarau_ric

export DESIGN_NAME = aarau_ric
export DESIGN_NICKNAME = aarau_ric
export PLATFORM = asap7

# partition and SRAM views
# RIC_PARTITION_VIEWS names the folder with ric_antenna's LEF and Liberty.
RIC_PARTITION_VIEWS ?= $(RIC_ROOT)/build/ric_antenna/views
RIC_SRAMS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(RIC_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(RIC_PARTITION_VIEWS)/ric_antenna.lef
RIC_SRAM_LIBS = $(foreach sram,$(RIC_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(RIC_SRAM_LIBS) $(RIC_PARTITION_VIEWS)/ric_antenna_slow.lib
# The partition's own GDS is merged in, so that the top's GDS draws it as its
# library does; the SRAMs stay black boxes.
RIC_PARTITION_GDS ?= $(RIC_ROOT)/build/ric_antenna/results/asap7/ric_antenna/eco/6_final.gds
export ADDITIONAL_GDS = $(RIC_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# synthesis
# ric_antenna comes from its Liberty view as a black box. Its RTL stays out,
# because slang elaborates a black box's submodules all the same.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RIC_ROOT)/rtl/, \
  ric_pkg.sv ric_sync.sv ric_reset_sync.sv ric_clock_gate.sv ric_clock_mux.sv \
  ric_sram_256x64.sv ric_sram_256x128.sv \
  ric_clkgen.sv ric_sample_io.sv ric_agg_rx.sv ric_agg_buffer.sv ric_waveform.sv \
  ric_apb_regs.sv) \
  $(sort $(wildcard $(RIC_ROOT)/rtl/ric_rls_*.sv)) \
  $(RIC_ROOT)/rtl/aarau_ric.sv
export SDC_FILE = $(RIC_ROOT)/constraints/aarau_ric/func.sdc
export RIC_SDC_FILE = $(SDC_FILE)
export RIC_SHIFT_SDC_FILE = $(RIC_ROOT)/constraints/aarau_ric/shift.sdc
export RIC_FLOW_DIR = $(RIC_FLOW)

# The flow's default corner is the fast one, so synthesis would map for FF.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# slang lowers no processes here, so that synth_processes.tcl can do it
# without turning case tables into ROMs.
export SYNTH_SLANG_ARGS = --no-proc
export SYNTH_CANONICALIZE_TCL = $(RIC_FLOW)/synth_processes.tcl

# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# timing corners for repair, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RIC_SRAM_LIBS) $(RIC_PARTITION_VIEWS)/ric_antenna_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RIC_SRAM_LIBS) $(RIC_PARTITION_VIEWS)/ric_antenna_fast.lib

# floorplan
# The core follows from the synthesized cell area (core.tcl writes it to
# core.mk beside the run). Until then the values stand in that core.tcl
# gives for partitions of 139.86 x 69.93 um and any top below about
# 8,440 um2 of cells, where the aspect limit sets the height.
-include $(CURDIR)/core.mk
export DIE_AREA ?= 0 0 291.816 243.270
export CORE_AREA ?= 0 0 291.816 243.270
export RIC_CENTRAL_CHANNEL ?= 11.988
export RIC_MIDDLE_CHANNEL ?= 11.880
export RIC_PIN_CHANNEL ?= 20.267
export RIC_KEEPOUT = 40.0
export POST_FLOORPLAN_TCL = $(RIC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RIC_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PRE_IO_PLACEMENT_TCL = $(RIC_FLOW)/pins.tcl
export PDN_TCL = $(RIC_FLOW)/pdn.tcl
# M7 guard along the partitions' central channel edges, after the grid so
# that its straps stay whole
export POST_PDN_TCL = $(RIC_FLOW)/edge_guard.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# The 181 south pins keep every other track, so that they spread over the
# whole foot of the central channel on M5 and M7.
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# placement
# West and east pins that the pin placer put on M6 over the supply straps move
# to M4 before the cells are placed.
export PRE_GLOBAL_PLACE_TCL = $(RIC_FLOW)/pins_off_straps.tcl
export POST_GLOBAL_PLACE_TCL = $(RIC_FLOW)/scan_stitch.tcl
export RIC_PORT_BUFFER = BUFx2_ASAP7_75t_L
# The rows taken out of the channels leave a least feasible density of 0.69
# (0.70 on the 52% core). A trial at 0.68 spread more cells into the middle
# channel and overflowed more in global routing (3,892 against 2,386).
export PLACE_DENSITY = 0.74
export TNS_END_PERCENT = 100

# clock tree
# clock_trunks.tcl builds the three matched trunks and their taps, and the
# tree builder then works only below the register taps and on pclk. The port
# budgets follow the tree, so post_cts.tcl reads the SDC again once it is
# built and repairs timing after that.
export LAYER_PARASITICS_FILE = $(RIC_FLOW)/setrc.tcl
# SLVT clock buffers, to keep the insertion down
export RIC_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export RIC_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# the buffer that the ECO rounds put beside a driver with no stronger size
export RIC_SLEW_BUFFER = BUFx12f_ASAP7_75t_R
export RIC_TRUNK_SPACING = 90
# clk_root leads the divided clocks by the top's share of the crossing offset
export RIC_ROOT_LEAD ?= 30
export PRE_CTS_TCL = $(RIC_FLOW)/clock_trunks.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(RIC_CLOCK_BUFFER) \
  -clk_nets "clk_d2_registers clk_d2_channel clk_d4_registers pclk_registers pclk_local"
# clk_d2's registers south of the band get a tap of their own (clock_trunks.tcl)
export RIC_SPLIT_CLOCKS = clk_d2
export POST_CTS_TCL = $(RIC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# route and finish
# FastRoute never put a wire on M7 over the partitions, the top's only layer
# there, and overflowed M3 and M5 over them instead (29,000 in total on the
# placed design). CUGR uses M7 over them. Its incremental mode is not used,
# so timing is not repaired again after global routing.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# The detailed router's first pass takes about 20 minutes on 10 threads
# here. In run aarau_ric_r6 its passes fell 42,163, 5,158, 3,818, 364, 106,
# 75, 75, 65, 65: the last 65 are shorts on M6 at the partitions' east edges
# and at the west and east pins next to the straps, which further stubborn
# passes (2 to 8 minutes each, up to the stock 64) did not change. The router
# stops after pass 7, and the ECO rounds route what is left again.
export DETAILED_ROUTE_END_ITERATION ?= 7
# One round of antenna repair after it keeps the rerun to one.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The clock muxes select scan_clk ahead of every reference pin, where the
# stock metric reports never end.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(RIC_FLOW)/final_rc.tcl
