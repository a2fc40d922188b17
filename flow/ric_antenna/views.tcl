# Timing and abstract views of ric_antenna, one corner a session
# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which would hide hold misses at the top.
set corner $::env(RIC_CORNER)
set library_key [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library $::env($library_key) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RIC_DB).odb
source $::env(LAYER_PARASITICS_FILE)

# The SDC is read without its driving cells, which write_timing_model would
# otherwise count into every arc.
set ::sdc_for_views 1
# A routed database is read with its extracted parasitics. The clock-tree
# database gives the early views on which the top is placed and its trees are
# built before the partition is routed: propagated clocks and placement
# parasitics. A placed database has ideal clocks.
set routed [expr {$::env(RIC_DB) eq "6_final"}]
set tree [expr {$routed || $::env(RIC_DB) eq "4_cts"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(RIC_SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ric_antenna_$corner $::env(RIC_VIEWS)/ric_antenna_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RIC_VIEWS)/ric_antenna.lef
}
