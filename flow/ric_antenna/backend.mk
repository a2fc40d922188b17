# ric_antenna clock tree, routing and finish, included by config.mk

export RIC_FLOW_DIR = $(RIC_FLOW)

# clock tree
# SLVT clock buffers and leaf clusters of up to 30 sinks took 45 ps off
# clk_root's insertion against the stock LVT tree.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60

# The port budgets follow the tree, so the SDC is read again once it is built,
# the three trees are balanced, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RIC_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# route and finish
export PRE_FINAL_REPORT_TCL = $(RIC_FLOW)/setrc.tcl
