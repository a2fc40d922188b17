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
# Hold inside the partition read 10.5 ps worse in flat timing than alone
# (clk_d4 at FF, +4.5 ps alone and -6.0 flat on run aarau_ric_r10 with a
# margin of 10), so the partition keeps 25 ps of hold margin.
export HOLD_SLACK_MARGIN = 25

# route and finish
export PRE_FINAL_REPORT_TCL = $(RIC_FLOW)/setrc.tcl
