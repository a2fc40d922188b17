# ric_antenna on ASAP7, run by mk/ric_antenna.mk inside build/ric_antenna
RIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RIC_FLOW := $(RIC_ROOT)/flow/ric_antenna

export DESIGN_NAME = ric_antenna
export DESIGN_NICKNAME = ric_antenna
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(RIC_ROOT)/rtl/, \
  ric_pkg.sv ric_sync.sv ric_clock_gate.sv ric_ref_align.sv ric_tap_bank.sv \
  ric_fir.sv ric_cancel.sv ric_snapshot.sv ric_antenna.sv)
export SDC_FILE = $(RIC_ROOT)/constraints/ric_antenna/func.sdc
export RIC_SDC_FILE = $(SDC_FILE)

# The flow's default corner is the fast one, so synthesis would map for FF.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The area script maps for delay here: the FIR's product stages came out
# 212 ps faster at synthesis and 9% smaller than with the speed script.
export ABC_AREA = 1

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(RIC_FLOW)/setrc.tcl

# floorplan
# Die 2:1 with 58% of the core in cells. Synthesis gives 5,065.5 um2
# (40,372 cells, 4,791 flops), and the scan swap adds 0.0729 um2 a flop,
# 5,414.8 um2 in all, so the core needs 9,336 um2. Snapped to the site
# (0.054 um) and row (0.27 um) grids with a four-row margin, the core is
# 137.70 x 67.77 um (58.0%) and the die 139.86 x 69.93 um.
export DIE_AREA = 0 0 139.860 69.930
export CORE_AREA = 1.080 1.080 138.780 68.850
export POST_FLOORPLAN_TCL = $(RIC_FLOW)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(RIC_FLOW)/floorplan.tcl
export PDN_TCL = $(RIC_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RIC_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RIC_FLOW)/post_gp.tcl
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100

# clock tree, routing and finish
include $(RIC_FLOW)/backend.mk
