# Hold repair after the tree, with the fast corner alone
# With both corners in one session the divided clocks carry the slow
# latency up to their dividers at the fast corner too, so the flow's repair
# chases hold misses that the fast corner alone does not have and stops short
# of the real ones. This pass loads only the fast corner.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RIC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -min -digits 1

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/4_cts.odb
