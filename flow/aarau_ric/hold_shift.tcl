# Hold repair of the scan shift paths after the tree, with the fast corner alone
# The flow's SDC is the functional one, which holds scan_en low, so neither
# the tree step's repair nor hold_fast.tcl sees a shift path. This pass reads
# the shift SDC, where scan_clk clocks every domain through the clock muxes,
# and holds scan_en high, so that only the chains' scan inputs and the ports
# are repaired: a functional path clocked by scan_clk has the whole 10 ns
# period of setup slack here, and a delay put on it would cost it at clk_root.
# The functional ports are left out of the repair (shift_ports.tcl).
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RIC_SHIFT_SDC_FILE)
set_case_analysis 1 [get_ports scan_en]
source $::env(RIC_FLOW_DIR)/shift_ports.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
write_db $::env(RESULTS_DIR)/4_cts.odb
