# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
estimate_parasitics -placement

# one insertion delay for the three trees
# The tree builder balances each clock on its own, and the gated clk_d2
# branches come out about 150 ps later than clk_d4, so clk_root and clk_d4
# get delay buffers behind their pin buffers.
source $::env(RIC_FLOW_DIR)/clock_tree.tcl
set ::ric_clock_buffer BUFx12f_ASAP7_75t_SL
set ::ric_delay_buffer BUFx2_ASAP7_75t_SL
set ::ric_buffer_delay 15.0
ric_clock_report cts
ric_balance_clocks {clk_root clk_d2 clk_d4}
detailed_placement
estimate_parasitics -placement
ric_clock_report balanced

# repair after the tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
